Run route-3: the balanced tree and reordered chains on route-2's placement
===========================================================================

Run route-3 takes route-2's placed database (``3_place.odb``, the same RTL and the flow up to placement
unchanged) through the tree stage with the leaf balancing and the scan reorder of run cts-2
(runs/cts_2.rst), and then through global and detailed routing, the ECO stage and the whole sign-off. It ran in
its own checkout and build folder, at eight threads except where a stage names another count. The tree stage
ran from commit 843cbb8, global routing from c752890, detailed routing from 8d8ff9b, and the ECO stage and the
sign-off from 8b41696.

Tree stage
----------

The tree stage took 16.6 minutes (peak 2.8 GB) against route-2's 19.4, and the repair after it inserted 2,014
hold buffers against 4,469. Its figures are in runs/cts_2.rst. The stage's log was overwritten when the chain
of stages was started again by mistake, so the figures there come from the lines read before that, and the
database itself is the one written at 23:43.

Global route, first attempt
---------------------------

Global routing had no overflow, with 922,827 um of wire on 127,367 nets (route-2: 925,716 um on 132,546), and
the usage of the reduced resources was the same as route-2's to within half a point on every layer. The setup
repair left the worst endpoint 0.3 ps short of its 15 ps margin. The hold repair then found 188 endpoints under
its 15 ps margin, with +0.08 ps at the worst, and inserted one buffer at a time, each followed by a detailed
placement of the whole block::

   [INFO RSZ-0046] Found 188 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.080 |   0.000 | stream_in.beat_data[117]$_DFFE_PP_/D
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total cells:                  127416
   ...
   Total cells:                  127418

Six buffers had been placed after 45 minutes, so the stage was stopped. Route-2's repair at this stage had
inserted its 392 hold buffers in batches, with three detailed placements in all. The cause of the difference
was not found. The hold margin of this stage is now 0 (``flow/pre_global_route.tcl``), so that it mends only
real misses, and the tree stage's repair keeps the 15 ps margin.

Global route, second attempt
----------------------------

With the hold margin of the stage at 0 the stage took 35 minutes (peak 4.3 GB) against route-2's 50: pin access
705 s, routing 127 s, the slew repair 245 s and the setup repair 520 s, after which no hold endpoint was below
0 and no hold buffer was inserted. Routing was the same as in the first attempt, with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              630931        325120           51.53%             0 /  0 /  0
   M3              934638        370017           39.59%             0 /  0 /  0
   Total          4970256       1230773           24.76%             0 /  0 /  0

The setup repair again ended 0.3 ps short of its 15 ps margin (``RSZ-0062``), and the stage's report read a worst
setup slack of +13.8 ps on the global routes.

Detailed route
--------------

Detailed routing ran at twelve threads, which the memory of route-1 (41.4 GB at twelve) allowed once every other
job on the machine had stopped. The first iteration left 33,363 violations (route-2: 33,339), in 28.9 minutes
against route-2's 46.0 at eight threads, and the second 4,712 in 37.4 minutes (peak 40.5 GB). The violation
report after the second iteration (``scripts/drc_map``, 20 um tiles) puts them in the middle of the block,
between x = 40 and 180 um and y = 20 and 100 um, where the lanes, the series, the gather and parts of the rate
unit meet. Rate-unit nets take part in 1,250 of them and each lane's in 400 to 520::

   4712 violations
   by type: Lef58EolKeepOut 2041, Metal Spacing 1256, Recheck 551, Lef58SpacingEndOfLine 438, Short 282, ...
   by layer: M2 2235, M3 1556, M4 711, V3 111, M1 56, ...
   densest 20 um tiles (lower left corner, um):
     (  60.0,   60.0)  187
     ( 140.0,   60.0)  149
     (  40.0,   40.0)  147

The placed picture (runs/placed_units.png, route-2's placement, which route-3 shares) shows why: the rate unit
is spread over the northwest arm, the southwest corner and the middle, lanes 0 to 2 lie in the west half away
from their working banks on the south edge, and lane 3 lies in the southeast arm, so that the nets from the lanes
to the gather and the banks cross the middle of the block. The report of the first iteration, which the flow
should have written with ``-drc_report_iter_step 1``, was not written, so its own distribution was not read.

The route ended with no violation after eight iterations (33,363, 4,712, 3,210, 84, 8, 4, 4 and 0) in 122.6
minutes for the step (peak 39.6 GiB), against 168.7 minutes at eight threads for route-2.

Final report and ECO stage
--------------------------

The flow's final report read setup +12.0 ps, three nets above the 320 ps slew limit (the worst
``pclk_reset.stage3/SI`` at 336.9 ps) and hold -3.8 ps at FF on the stream input's port path
``ch_tdata[117]`` to ``stream_in.beat_data[117]``, whose capture leaf arrives at 250.8 ps at FF. The ECO stage's
own timing on the same extraction read hold -1.9 ps. This is the price of the global-route stage's hold margin
of 0: route-2's repair there, with its 15 ps margin, had covered these paths.

A hold step was added to the ECO stage, which swapped the cells of paths within 2 ps of their hold limit to a
slower flavor. It stopped the timer twice when it read the paths' points (``SIGABRT`` in ``Path::prevArc``),
once after swaps made in the database and once after swaps made with ``replace_cell``, so it was taken out
again, and the ECO stage ran as in route-2, with the slew swaps now made by ``replace_cell``.

Worst endpoints
---------------

``make worst-endpoints`` on the ECO's database, with the flow's extraction, one mode and corner a session::

   setup func slow
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     g_lane[3] -> g_lane[3]                   5     12.0      -66.8      912.8         0    143.2
     port -> response                        14     16.6          -      342.9         0     51.0
     g_lane[2] -> g_lane[2]                   1     24.5      -46.4      929.1         0     58.0
   hold func fast
     port -> stream_in                       14      2.3          -       66.1        23     65.4
     stream_in -> stream_in                   2      5.7       34.0       33.3         0      1.2
     rate_unit -> series                      2      6.8       48.9       67.2         3      4.5
     rate_unit -> stream_in                   1      7.4       52.8       67.7         3      7.6
     gram_build -> reciprocal_unit            1      9.1       32.7       49.6         0     42.4
   hold shift fast
     port -> stream_in                       14      4.3          -       66.1        23     65.4
     stream_in -> stream_in                   3      5.7       33.9       34.6         0      3.5
     gram_build -> stream_in                  3      9.5       32.9       31.1         0      4.2
   hold buffers: 2014 in the design, 1 with setup slack below 50 ps through their output

.. list-table::
   :header-rows: 1

   * - Group
     - Cause read from the paths
     - Fix
   * - lane 3 to lane 3, setup
     - ``row_operand_cross[2]`` launches from a leaf at 394.4 ps and the ``partial_*`` registers 131 to 154 um
       away capture at 326 to 330 ps, 60 ps before the mean, so the lane's own spread over the southeast arm
       and an early capture leaf cost 67 ps
     - open: the leaf step left this leaf early once routed; the lane's placement against its bank is the
       larger cause
   * - port to response, setup
     - ``rsp_ready`` fans out to the 34 ``behind`` registers of the result queue's head over about 50 um
     - none needed at +16.6 ps
   * - port to stream input, hold
     - the stream input's capture leaves arrive after the mean, which the port budget counts from, and the
       global-route stage no longer keeps a hold margin
     - the global-route hold margin, or a hold step in the ECO stage, which crashed the timer (above)
   * - internal hold paths
     - capture 33 to 53 ps after launch between neighbouring registers
     - met with 5.7 ps or more

The func setup figures in the func mode's own constraints match the flow's final report (+12.0 ps). In func the
port paths of the stream input keep +2.3 ps of hold at FF here, while the flow's final report, whose
constraints refer the port delays to another register's clock pin, read -3.8 ps.

Sign-off
--------

``make signoff-run`` (44 minutes at ten threads) on the ECO's database, with the pending list of route-2::

   SIGNOFF FAIL kellswater_gre (not signed off): 26 passed; failed: clocks, electrical; not applicable: ...
   FAIL  electrical   9 of 13 items passed, 1242 s
         fail slew/func/FF: 34 pins over; worst gram_build/_20652_/A2 0.3332 ns (at most 0.32), ...
         fail capacitance/func/FF: 1 pins over; worst _5584_/Y 23.13 fF (at most 23.04)
   FAIL  clocks       16 of 17 items passed, 2187 s
         fail pending/slew/*: nothing fails under the pending row kellswater_gre:clocks:slew/*: remove the row

Clocks failed only on route-2's pending row: no clock pin is above the 60 ps limit now (worst 40.9 ps), so the
registers-on-leaves rule did what the ECO could not, and the row is removed. Electrical failed at FF on 34 pins
of slew, up to 333.2 ps against 320, and on one pin of capacitance, 23.13 fF against 23.04. The flow's repair,
its final report and the ECO stage saw three slew misses on the flow's own extraction, and the ECO stage had no
other list to work from. Both stand in signoff/pending. The own clock report missed its window at 33.2 ps.

.. list-table::
   :header-rows: 1

   * - Item (sign-off unless named)
     - route-2
     - route-3
   * - setup, worst, func SS / TT / FF
     - +17.3 / +121.3 / +170.7 ps
     - +12.0 / +117.6 / +170.1 ps
   * - hold, worst, func SS / TT / FF
     - +18.6 / +14.1 / +9.7 ps
     - +24.1 / +11.6 / +2.3 ps
   * - clock skew, mean insertion of clk at SS
     - 99.5 ps (own report), 380.2 ps
     - 62.9 ps, 363.1 ps
   * - clock slew, worst at TT (at most 60 ps)
     - 70.0 ps, 1 pin over
     - 40.9 ps
   * - port skew of clk (at most 50.85 ps), own window at SS (30 ps)
     - 37.9 ps, 39.4 ps
     - 32.3 ps, 33.2 ps
   * - signal slew and capacitance
     - met
     - 34 pins of slew and 1 of capacitance over at FF
   * - placed cells, cell area
     - 132,845, 17,358 um2
     - 127,415, 16,975 um2
   * - hold buffers named ``hold*`` in the final database
     - 7,814
     - 2,014
   * - detailed route, minutes (threads)
     - 168.7 (8)
     - 122.6 (12)
   * - IR drop, power
     - 0.93%, 89.2 mW
     - 0.93%, 89.5 mW
   * - mutants, all / control
     - 27 / 16
     - 28 / 19

DRC (0 markers in the judged rules), LVS, routing, equivalence, the RTL comparison, the gate-level bench,
crossings, IR drop and the other checks passed. The project's own checks passed on this database except the
clock report: the scan shift simulation, the four-state reset simulation, the SLVT share (15.9%), the floorplan
and scan targets and the exception list at the lane accumulators.

Stage times
-----------

``scripts/stage_times`` on the run's logs, with synthesis to placement from route-2 (four threads), whose
database route-3 started from. The tree stage's log was lost (above), and its figures are from the lines read
before. The ECO stage and the sign-off are timed by ``/usr/bin/time``::

   step                              minutes  peak GB   threads
   synthesis (1_1 to 1_synth)            8.9      0.9         4
   floorplan (2_1 to 2_4)               11.1      1.9         4
   placement (3_1 to 3_5)               30.5      2.4         4
   tree (4_1_cts)                       16.6      2.8         8
   global route (5_1_grt)               35.1      4.1         8
   detailed route (5_2_route)          122.6     39.6        12
   fill and final report                13.6      4.3         8
   ECO stage                            23.5      4.4         8
   sign-off                             43.7     11.5        10
   total                               305.6

A ``make signoff`` from a clean checkout at these thread counts would take about five hours on this machine,
with the supply check of the floorplan now faster by about 1.6 minutes. It was not run end to end.
