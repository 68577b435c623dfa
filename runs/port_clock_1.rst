Run pc-1: the causes of release-4's three misses, and the global-route steps that answer them
===================================================================================================

release-4 (runs/release_4.rst) failed sign-off on three pins of slew, one setup path and 15 hold paths, and its own
clock report failed the port window on the early side. Its build folder did not survive, so its flow was run again
from commit fd508b3 (the same stages as release-4) up to the tree stage, in a build folder of its own, and read
there. Nothing in this record is a sign-off figure.

The slew misses
---------------

``response/_4541_/A``, ``_4550_/C`` and ``_4533_/A1`` are the three loads in the response queue of bit 127 of
``result_data``, which the rate unit holds at 0. Synthesis keeps the units apart, so the constant leaves the rate
unit as a tie cell behind a buffer (``rate_unit/_63291_``, ``TIELOx1``, and ``_63295_``); the placement stage
removes the buffer, and the tie cell, a member of the rate unit by name, was fenced into the rate region. On the
rerun's global placement it stood at (192.9, 91.2) um and its loads at (3.7 to 4.0, 162.1 to 163.7) um, a net of
about 260 um that only a tie drives, which the design repair does not buffer. Commit 4250b1e places every tie cell
with its loads (flow/place_regions.tcl, FLW-1054): on a placement of that commit the tie stood at (4.1, 164.4) um,
beside them. 67 tie cells are so placed.

The port window
---------------

The tree stage's estimate put the port registers of ``clk`` at -25.5 to +21.8 ps around the mean at SS
(``4_clock_tree_balanced.rpt``), and release-4's extracted design at -45.4 to +24.0 ps. With the clock nets routed
globally on the rerun's tree database (flow/trial_port_clock.tcl), the timer read::

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_lo  port_hi   window status
   clk    slow    12856    346.1    388.2    437.1     91.0    704    -42.0      9.4     30.0   FAIL
   clk    fast    12856    183.4    208.4    239.0     55.6    704    -24.9      0.5     30.0   PASS

so the early side that the routed design showed (-45.4 ps) is seen on the global routes (-42.0 ps), where the
placement's estimate did not see it. The tree stage's leaf step had warned (FLW-0951) for 96 port registers, those of
the response queue among them, that no leaf within reach arrived nearer the mean. The global-route stage now gives
each group of port registers on one leaf whose earliest arrival lies more than 15 ps before the mean a chain of
delay buffers of its own (flow/delay_early_port_registers.tcl). In the same trial it put 83 buffers ahead of 451
port registers on 58 leaves (25 of them with two stages) and the window read -16.1 to +28.7 ps at SS and -13.6 to
+12.4 ps at FF. The step counts 20 ps a stage; the late side's +28.7 ps points to about 30 ps a stage here (not measured buffer by buffer),
so leaves from 30 to 40 ps early, which got two stages, came out late. This is listed: the ECO stage's clock step
can take back part of it by threshold swaps of those buffers.

The first form of the step used ``insert_buffer``, which stopped the session (SIGFPE in the detailed placer's
``legalCellPos``, in a session where no detailed placement had yet run); both steps now make their buffers in the
database, as the tree stage's delay buffers are made (commit c75bcbe).

The hold misses
---------------

The 15 hold misses run from ``ch_tdata`` through the port buffer and the global-route stage's hold buffers to the
beat registers. The global-route stage mends hold without margin, and the ECO stage keeps the margin by slower
flavors, but these paths had no cell left to slow. The global-route stage now puts a buffer ahead of each endpoint
of an input port's path that lies under 10 ps of hold at FF, where its setup slack at SS is at least 60 ps
(flow/input_hold_pads.tcl). In the trial, with the stage's own repairs left out, it found 7 such endpoints (worst
+3.35 ps), buffered all 7 in its first round and none was left in the second.

The setup miss
--------------

The path from ``request/group_valid`` to ``reciprocal_unit/zero`` read +77.5 ps on the tree-stage database with the
placement's wire estimate. It crosses from the west edge to the gather region on the request's valid, which fans out
through three buffers to about 100 loads, then the gather's ``reciprocal_start`` (about 110 loads behind two
buffers) and five gates of the reciprocal's start logic; its capture register is on the front unit's gated clock.
Release-4's global-route stage read -7.6 ps after its second setup repair, and sign-off -6.3 ps. The stage's setup
repair on the rerouted nets now repeats, up to three passes, while setup is under 5 ps and each pass gains at least
1 ps (flow/post_global_route.tcl, FLW-0962). The path itself was not changed.

Release-5, stopped at global route, and trial pc-2
--------------------------------------------------

Run release-5, ``make signoff`` from a clean checkout of c75bcbe with an empty build folder (started 20:14:38),
stopped in its global-route stage after 1 hour 12 minutes (make status 2): the port-register step had put 38
buffers, made in the database, ahead of 258 port registers (window -36.2 to +9.6 ps at SS before it), and the hold
repair that follows stopped with EST-0104 (inconsistent parasitics state). Its tree stage had read the port window
at -22.2 to +23.0 ps at SS (insertion 378.4 ps, skew 70.3 ps) with 814 hold buffers, in 29.8 minutes; this
machine runs the flow at about half the speed of release-4's (placement 17.9 against 9.4 minutes of global
placement, partly with trials beside it).

On release-5's tree-stage database, trial pc-2 (``flow/trial_port_clock.tcl`` with a ``detailed_placement`` after the
global route, and a hold repair after the port-register step, as the stage has) repeated the stop with the buffers
made in the database (form A), and ran through with ``insert_buffer`` (form B): 43 buffers ahead of 272 registers at
20 ps a stage took the window to -15.2 to +30.9 ps, and at 30 ps a stage 29 buffers to -15.0 to +24.3 ps at SS and
-13.4 to +14.6 ps at FF (PASS on the global routes), after which the hold repair inserted 39 buffers and the input
hold step buffered 4 endpoints (worst +8.91 ps) and none in its second round. The flow now uses form B at 30 ps a
stage (commit after c75bcbe). It has not been through a release run.
