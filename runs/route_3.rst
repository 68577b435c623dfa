Run route-3: the balanced tree and reordered chains on route-2's placement
===========================================================================

Run route-3 takes route-2's placed database (``3_place.odb``, the same RTL and the flow up to placement
unchanged) through the tree stage with the leaf balancing and the scan reorder of run cts-2
(runs/cts_2.rst), and then through global and detailed routing, the ECO stage and the whole sign-off. It ran in
its own checkout and build folder, at eight threads except where a stage names another count.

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
