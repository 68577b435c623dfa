Runs lanes-2 and lanes-3: synthesis at two and three lanes
==========================================================

The first plan put the block at about 48,000 cells, and synthesis at four lanes gave 124,789 (run route-2). To
find what the lane count is worth, the frozen RTL was synthesized at two and at three lanes with the project's own
synthesis settings. ``scripts/lane_synthesis`` copies the RTL files of ``design.json`` into ``build/lanesN/rtl``,
sets LANES in the copy of ``gre_pkg.sv`` and runs the Makefile's ``synth`` target with its work folder in
``build/lanesN/flow`` and ``VERILOG_FILES`` on the copy. The ORFS call, ``flow/config.mk`` and the DONT_USE list
are therefore those of ``make synth``. The two runs ran side by side at two threads each::

   scripts/lane_synthesis 2
   scripts/lane_synthesis 3

Lane counts
-----------

The RTL was read for the two counts before synthesis. The series deals the eight columns to the lanes in
``ceil(8 / LANES)`` passes, four at two lanes and three at three, and at three lanes the ninth slot of the last
pass is left idle by ``column[3]``. The lanes of one issue always write columns in different banks (at three lanes the
second pass writes columns 3, 4 and 5 into banks 3, 0 and 1), and their results arrive in one cycle, so no bank
sees two writes at once. The series' lane tag uses 9 of its 10 bits at every count. The Gram build splits the
lanes into halves of one and one, or one and two, which fit the three column slots of its four-cycle window. The
rate unit takes at most one entry per column a cycle at any count. One lane is not legal, since the first half of
the Gram build would be empty.

Both counts elaborated and synthesized. The synthesis log of each holds the same 97 warnings as route-2's
(Liberty cells with more than six inputs skipped, the clock gates and macros read as black boxes).

Results
-------

The four-lane figures are those of route-2's synthesis, read from its own hierarchical report (``synth_stat``).
The standard-cell area is the same in the Liberty report and in the LEF footprints of ``1_synth.odb``. The cell
counts include the eight macros, as route-2's does.

.. list-table::
   :header-rows: 1

   * - Item
     - lanes-2
     - lanes-3
     - route-2 (four lanes)
   * - cells
     - 92,218
     - 109,087
     - 124,789
   * - standard-cell area
     - 11,475.0 um2
     - 13,520.3 um2
     - 15,439.4 um2
   * - area with the macros (Liberty)
     - 16,520.1 um2
     - 18,565.4 um2
     - 20,484.5 um2
   * - starting utilization of the L (macros 5,149.8 um2)
     - 44.1%
     - 49.5%
     - 54.6%
   * - SLVT share (``scripts/slvt_share``)
     - 19.7%
     - 20.8%
     - 20.5%
   * - wall time of the run
     - 8.1 min
     - 9.5 min
     - 8 min (four threads)
   * - Yosys, elapsed and peak memory
     - 7:20, 630 MB
     - 8:50, 680 MB
     - 8:18, 715 MB
   * - database step, elapsed and peak memory
     - 0:33, 907 MB
     - 0:27, 949 MB
     - 0:30, 985 MB

From the reports::

   lanes-2     92218 1.65E+04 cells
               Chip area for top module '\kellswater_gre': 16520.134040
   lanes-3    109087 1.86E+04 cells
               Chip area for top module '\kellswater_gre': 18565.401860
   lanes-2    Elapsed time: 7:19.79[h:]min:sec. CPU time: user 442.07 sys 4.30 (101%). Peak memory: 630144KB.
   lanes-3    Elapsed time: 8:50.01[h:]min:sec. CPU time: user 533.60 sys 4.44 (101%). Peak memory: 679840KB.

By unit (cells, then standard-cell area in um2):

.. list-table::
   :header-rows: 1

   * - Unit
     - lanes-2
     - lanes-3
     - route-2
   * - lanes (``gre_lane``, all of them)
     - 23,131 / 2,785.1
     - 34,600 / 4,166.3
     - 46,069 / 5,547.5
   * - rate unit
     - 29,289 / 3,748.0
     - 31,180 / 4,033.3
     - 33,932 / 4,396.0
   * - Gram build
     - 10,376 / 1,387.5
     - 11,853 / 1,576.2
     - 13,138 / 1,731.0
   * - series
     - 7,499 / 851.5
     - 9,166 / 1,009.0
     - 9,380 / 1,034.5
   * - gather
     - 9,431 / 1,098.7
     - 9,593 / 1,108.7
     - 9,255 / 1,076.3
   * - reciprocal unit
     - 4,204 / 550.5
     - 4,204 / 550.5
     - 4,352 / 567.2
   * - request and response
     - 4,493 / 586.1
     - 4,493 / 586.1
     - 4,493 / 586.1
   * - top level (stream input, APB, parameter transfer, lane select)
     - 3,787 / 467.4
     - 3,990 / 490.1
     - 4,162 / 500.8
   * - macros
     - 8
     - 8
     - 8

Lane 0 is 11,662 cells and every other lane 11,469 at all three counts. A lane costs about 16,300 cells in all:
its own 11,500, about 2,300 in the rate unit's entry squarers, about 1,400 in the Gram build and the rest in the
series and the lane select. The gather and the reciprocal unit do not depend on LANES, and their canonical
netlists are the same in all three runs apart from generated names. Their counts still differ by up to 3.7%
(gather 9,255 to 9,593), which is the spread of the mapping from run to run.

Latency and throughput
----------------------

Each pass that a lane count adds costs 80 cycles a group: 8 in the X step, 64 in the W step and 8 in the Z step.
The rows below take the specification's cycle budget for four lanes and add those passes.

.. list-table::
   :header-rows: 1

   * - Item
     - two lanes
     - three lanes
     - four lanes
   * - passes a row
     - 4
     - 3
     - 2
   * - X step
     - 32
     - 24
     - 16
   * - W step with the gap after X
     - 273
     - 209
     - 145
   * - Z step and lane drain
     - 40
     - 32
     - 24
   * - uncontended request to result (limit 300)
     - 441
     - 361
     - 281 (simulated)
   * - group_cycles
     - about 340
     - about 260
     - 180 (simulated)
   * - group_cycles x lanes (limit 800)
     - about 680
     - about 780
     - 720

Only four lanes meet the 300-cycle latency, which the requirements state at four lanes because the scheduler's
greedy search waits on each result. Three lanes would also come within about 20 of the throughput limit of 800.
The block therefore keeps LANES = 4.

No lane count brings the block near the first estimate. At two lanes the units other than the lanes already hold
69,079 standard cells, 1.4 times 48,000, and the whole block is 1.9 times it. The planned size is corrected to the
four-lane figure of 124,800 cells at synthesis, and the locked limits now say so. Sign-off holds the synthesized
netlist to 144,000 cells, 1.5 times the ``cells`` setting of 96,000.

Not checked
-----------

The runs stopped after synthesis, so no floorplan, placement or timing was made at two or three lanes. The
testbench and the model were not run at those counts here, and the cycle figures above for them are derived from
the schedule. The four-lane figures were not made again. They come from route-2's own build folder,
which synthesized the same RTL from a separate checkout.
