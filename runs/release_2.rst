Run release-2: ``make signoff`` from a clean checkout, alone on the machine
===========================================================================

The second release run. ``make signoff`` ran once, from a fresh checkout of commit 08a5b20 with an empty build
folder, at the pinned thread counts of the Makefile: eight threads for every stage but detailed routing (twelve),
and eleven for the sign-off with the project's own checks beside it at four. It was started at 13:37:26 and timed
by ``/usr/bin/time`` around the whole command. The machine had been replaced since release-1, and nothing else ran
on it but one ``make ci`` and two short CI trials during synthesis, the floorplan and the start of placement,
and trials of the ECO's clock step at four threads (about 18 minutes) during global routing.

One change was committed while it ran, before the stage that reads it, and the checkout was moved to it by ``git
checkout`` during global routing. Nothing that an earlier stage reads changed, so ``make signoff`` from cb03ffa
repeats this run:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - What the commit changed for them
   * - synthesis to fill and final report
     - 08a5b20
     - (start) the own checks beside the sign-off, and no GDS of the base variant
   * - ECO stage, sign-off and the own checks
     - cb03ffa
     - ``flow/eco.tcl``: the clock step ahead of the hold step

Every stage up to the final report of the base variant gave release-1's figures: 124,781 cells at synthesis,
2,014 hold buffers in the tree stage, 778 buffers of the global-route repair and 922,827 um of global routes, setup
+13.7 ps and hold +0.1 ps at the end of global routing, and 33,584, 4,533, 3,027, 76, 6, 6 and 0 violations in the
seven iterations of detailed routing.

The clock step
--------------

Release-1 missed the plan's window of 30 ps for the port registers of ``clk``: the stream input's registers on
seven ungated leaves at the notch (``clknet_leaf_148`` to ``156_clk_regs``) arrived up to 32.4 ps after the mean at
SS on the extracted design, because the tree stage balances them to its placement estimate and their routed clock
wires are slower (runs/cts_4.rst). Three attempts in the tree stage had not closed it. The fourth works where the
routed wires are known. The ECO stage now swaps, for each port register later than 25 ps after the mean, the first
buffer or inverter up its clock path that is not yet in its fastest flavor, one level a round, on the extracted
parasitics. A threshold swap keeps the footprint, pins and metal, so no wire changes. A round is undone if it brings
no port register earlier or takes setup below 5 ps, and the whole step is undone if the hold step that follows
cannot bring hold back to where it was.

On the tree database of this run, with its estimated parasitics written as SPEF and read back (target 15 ps for
the trial), 26 leaf buffers and two above them took the port registers from 21.3 to 14.2 ps, and undoing a swap
restored the arrival exactly. With the parasitics estimated in the session instead, a swap and its undo left one
register 10 ps earlier than at the start, because the estimate of the swapped net changed, so the step is judged
only on annotated parasitics.

ECO stage::

   eco before:  worst slack max 16.6, min -0.5
   [INFO FLW-0994] port registers of clk up to 32.4 ps after the mean at SS, target 25.0 ps
   [INFO FLW-0996] clock round 1: 7 buffers to the fastest flavor, port registers 26.4 ps, setup 16.6 ps
   [INFO FLW-0996] clock round 2: 1 buffers to the fastest flavor, port registers 23.3 ps, setup 16.6 ps
   [INFO FLW-0990] hold round 1: 2 endpoints under 4.0 ps at FF, 2 cells to a slower flavor
   [INFO FLW-0999] port registers of clk up to 23.3 ps after the mean at SS after the clock and hold steps
   eco after:   worst slack max 16.6, min 4.0

The seven leaf buffers (BUFx8) and ``clkbuf_branch_54`` (BUFx12) above four of them went from LVT to SLVT, and two
input buffers of the stream input (``input87``, ``input172``) from LVT to RVT. Release-1's hold step had swapped six
there (``input84`` to ``input88`` and ``input172``), because the stream input's registers now capture earlier. The ECO stage took 13.3 minutes:
2.9 to choose, 1.7 to apply and 8.7 for the final report and GDS.

Sign-off
--------

``make signoff-run`` (the whole sign-off with ``--record``, eleven threads, 22.0 minutes)::

   SIGNOFF PASS kellswater_gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes are release-1's: 13 of the 42,257 compare points of the RTL comparison rest on 20,000 random cycles, the
DRC deck ran on a sample of windows, and mutants 3, 27 and 104 survive (tests/cases/README.rst).

.. list-table::
   :header-rows: 1

   * - Item (sign-off unless named)
     - release-1
     - release-2
   * - setup, worst, func SS / TT / FF
     - +11.0 / +112.8 / +159.4 ps
     - +11.4 / +113.2 / +159.3 ps
   * - hold, worst, func SS / TT / FF
     - +25.5 / +13.7 / +4.0 ps
     - +26.0 / +14.4 / +4.0 ps
   * - setup, worst, shift SS / FF
     - +1,771.4 / +2,077.0 ps
     - +1,771.4 / +2,077.0 ps
   * - clock skew, mean insertion of clk at SS
     - 62.1 ps, 364.0 ps
     - 56.7 ps, 363.9 ps
   * - clock slew, worst at TT (at most 60 ps)
     - 43.0 ps
     - 43.0 ps
   * - port skew of clk (at most 50.85 ps)
     - 31.5 ps
     - 23.1 ps
   * - placed cells, cell area, SLVT share
     - 127,858, 17,079 um2, 15.8%
     - 127,858, 17,079 um2, 15.8%
   * - wire, vias
     - 718,689 um, 1,301,244
     - 718,689 um, 1,301,244
   * - IR drop, power at the workload
     - 0.93%, 89.5 mW
     - 0.93% (6.5 mV), 89.6 mW (54.9 mW in the macros, 8.8 mW in the clock)
   * - mutants, all / control; coverage, lines / branches
     - 28 / 19; 99.2% / 96.9%
     - 28 / 19; 99.2% / 96.9%

The project's own checks ran beside the sign-off and all passed: the scan shift simulation of all eight chains on
the routed netlist, the four-state reset simulation, the SLVT share (15.8%), the floorplan, utilization and scan
targets, the exception list at the lane accumulators, and the clock report on the extracted design::

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_lo  port_hi   window status
   clk    slow    12856    362.1    388.7    421.1     58.9    704    -11.1     23.3     30.0   PASS
   clk    fast    12856    194.4    208.4    230.7     36.4    704     -4.0     15.0     30.0   PASS
   pclk   slow      312    104.4    105.9    109.7      5.3    196     -1.5      3.8     30.0   PASS
   pclk   fast      312     52.6     53.7     56.2      3.7    196     -1.1      2.5     30.0   PASS

``make signoff`` ended with status 0.

Stage times
-----------

``scripts/stage_times`` on the run's logs, and file times for the ECO stage and the sign-off::

   step                              minutes  peak GB   threads
   synthesis (1_1 to 1_synth)            6.4      0.9         8
   floorplan (2_1 to 2_4)                6.0      1.3         8
   placement (3_1 to 3_5)               23.2      2.4         8
   tree (4_1_cts)                       16.0      2.7         8
   global route (5_1_grt)               28.9      4.1         8
   detailed route (5_2_route)           65.1     39.5        12
   fill and final report (5_3 to 6)     10.0      4.3         8
   ECO stage (6_eco to GDS)             13.3      4.3         8
   sign-off, own checks beside it       22.0         -   11 and 4
   make signoff, whole                 191.1     39.5 (GiB, /usr/bin/time)

The whole command took 3 hours 11.1 minutes, from 13:37:26 to 16:48:30, against release-1's 6 hours 8.5 minutes.
Most of the difference is the machine: synthesis took 5.4 minutes in its main step against 9.7, and detailed
routing 64.0 minutes against 132.4 at the same twelve threads, with the same iterations. Two changes of the
Makefile account for about 15 minutes: the own checks ran beside the sign-off (6.1 minutes) rather than after it
(about 12), and the base variant no longer streams a GDS that nothing reads. Peak memory was that of detailed
routing, 39.5 GiB (42.4 GB) of the machine's 47 GiB, under the 44 GB bound.

Worst endpoints
---------------

``make worst-endpoints`` on the ECO's database, two threads, beside the release verdict below::

   setup func slow
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     port -> response                         9     11.4          -      347.0         0     30.1
     g_lane[3] -> g_lane[3]                   6     16.6      -66.9      905.8         0    141.1
     reciprocal_unit -> reciprocal_unit       4     20.2      -58.0      913.1         0     32.9
     series -> g_lane[3]                      1     26.6      -56.5      856.5         0     27.0
   hold func fast
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     g_lane[3] -> series                      1      4.0       42.9       56.7         2     18.3
     port -> stream_in                       10      8.3          -       65.0        17     60.9
     rate_unit -> series                      3      8.3       50.1       69.7         4      4.5
     g_lane[3] -> work_banks                  1      9.0       45.5      109.0         0     57.5
     stream_in -> stream_in                   1      9.3       31.2       33.2         0      1.6
   hold shift fast
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     stream_in -> stream_in                   5      9.3       30.9       33.3         0      1.2
     gram_build -> channel_store              1      9.5       23.1       71.6         0     33.2
     port -> stream_in                        9     10.7          -       64.7        16     56.8

Setup is release-1's but for the port paths into the result queue (+11.4 against +11.0 ps). The stream input's
port paths at FF gained 2.2 ps of hold (+8.3 ps), since their registers now capture earlier, and no path that these
registers launch is among the endpoints under 9 ps in ``func``.

Release verdict
---------------

``signoff run signoff/kellswater_gre.toml --release -j 11 --out build/signoff/release`` on the same database, from
commit ebea8c0, whose pending list is empty (22.8 minutes, peak 12.2 GiB, beside the hand-off and the worst
endpoints)::

   SIGNOFF PASS kellswater_gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of runs/signoff.csv, written by the sign-off above, compared equal (record, 20 of 20).

Hand-off
--------

``make handoff`` at two threads built and read back every view in 16.7 minutes, now timing each netlist one corner
to a session. The read-backs passed. In ``func`` they read setup +12.9 and hold +26.0 ps at SS and setup +159.7 and
hold +4.0 ps at FF, against the sign-off's +11.4, +26.0, +159.3 and +4.0 ps. In ``shift`` they read hold +28.8 ps at
SS and +9.3 ps at FF, against the sign-off's +26.0 and +4.0 ps, with one corner or both loaded alike. The cause was
found here: the sign-off's worst hold path in ``shift`` starts at a register of lane 3 behind its clock gate
(``g_lane[3].lane/col_operand_cross[24]``, ending at ``series/group_power[5]``), and with ``test_mode`` held at 1
OpenSTA passes no clock edge through the gate, so the read-back finds no path from that register ("No paths
found"). The sign-off times it. doc/integration.rst gives the SoC this limit.

A trial after the run
---------------------

The clock and hold steps were run again on a copy of the ECO stage's routed database and its SPEF, with the target
at 12 ps. Three rounds swapped 15 buffers and took the port registers from 32.4 to 16.9 ps after the mean, with
setup unchanged at +16.6 ps. Hold in the ECO's own timing went from -0.5 to +4.0 ps at FF with no hold swap at all,
because the misses were the stream input's port paths, which the earlier capture mends. A lower target would
therefore give more margin in the window, but it was not adopted, since it would need another release run.

Not checked
-----------

The run has not been repeated on release-1's machine, so the six-hour bound is met on this machine only. The clock
step's hold guard was exercised on the tree database with estimated parasitics, where its undo ran, but did not
fire on the routed database, where the clock step has so far only improved hold.
