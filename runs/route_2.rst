Run route-2: the packed-array RTL and the revised flow from synthesis
======================================================================

Run route-2 builds the RTL with the reciprocal unit's packed stage arrays (specification, changes after the
freeze) through the flow of commit e8055ac, in its own checkout and build folder. Against route-1 the flow adds
scan port buffers after stitching, a clock buffer of its own for each macro, repair margins of 15 ps and 15% of
slew after the tree and after global route, and global-route reductions of 0.45, 0.35 and 0.15 on M2, M3 and
M4 to M7. Synthesis, floorplan and placement ran at four threads, the later stages at eight.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes (threads)
   * - synthesis
     - 124,789 cells, 20,485 um2 with the macros
     - 8 (4)
   * - floorplan, placement
     - check_floorplan and the flow's report check passed on the placed database
     - 11 + 30 (4)
   * - clock tree, repair
     - 12 scan port buffers and 7 macro clock buffers; 4,469 hold buffers (6,993 in route-1); port registers
       up to 45.7 ps after the mean arrival at SS, against the plan's 30 ps (the own clock report fails)
     - 19 + 12 (8)
   * - global route, repair
     - no overflow (M2 51.4%, M3 39.9%, M4 28.4%, M5 12.0%, M6 18.8%, M7 0.4% of the reduced resources),
       925,716 um of wire; 336 buffers for 178 slew misses, 669 resizings and 392 hold buffers; setup
       +14.8 ps and hold +15.0 ps with the 15 ps margins
     - 50 (8)
   * - detailed route
     - no violation after seven iterations (33,339 after the first, then 5,114, 3,169, 86, 8, 8 and 0);
       1,317,623 vias
     - 167 (8), peak 39.5 GB

The reductions moved demand off M2 (409,617 to 323,991) and onto M4 (213,672 to 281,547). The first
detailed-routing pass left 15% fewer violations than route-1's, but at eight threads against twelve the
route took 167 minutes against 130.

Port skew after the tree
------------------------

The stream input's data registers sit on leaves that arrive 37 to 46 ps after the mean of 404 ps, and the
port-register move found no leaf within 25 um that was nearer the mean. Sign-off allows 50.85 ps; the plan's
window is 30 ps. A step that hangs late port registers on a new leaf fed from an earlier net of the tree was
tried on the tree's database: it brought the worst to 37.2 ps at SS and caused a hold miss of 19.6 ps that
repair would have to mend, so it was not put into the flow.

Sign-off
--------

After fill, the flow's final report read setup +17.3 ps and 14 pins above the 320 ps slew limit, the worst at
335.5 ps (``gram_build/_13927_/B``). The ECO stage (``make do-eco``) swapped the drivers of five of those nets
to SLVT, which cleared them, and changed nothing for setup::

   [INFO FLW-0981] 5 drivers of nets above the slew limit, 5 swapped to a faster flavor
   eco after:
   worst slack max 17.3
   worst slack min 9.1

``make signoff-run`` (46 minutes at ten threads) then ran the whole sign-off on the ECO's database:

   SIGNOFF FAIL kellswater_gre (not signed off): 25 passed; failed: rtl, electrical; open: clocks

The two failed checks failed only on pending rows left from route-1 (signal slew, port buffers and the
register comparison), whose items now pass, and those rows are removed. What remains is one clock pin:

   fail slew/func/TT: 70.017 ps (at most 60), reciprocal_unit/reciprocal[18]$_DFFE_PP_/CLK; 1 of 13148 pins over

.. list-table::
   :header-rows: 1

   * - Item
     - route-1 (eco-3 for timing and slew)
     - route-2
   * - setup, worst, func SS / TT / FF
     - +0.9 / +92.6 / +139.2 ps
     - +17.3 / +121.3 / +170.7 ps
   * - hold, worst, func SS / TT / FF
     - +12.0 / +6.6 / +3.8 ps
     - +18.6 / +14.1 / +9.7 ps
   * - signal slew above 320 ps (SS / FF)
     - 23 / 52 pins
     - none (worst 317.7 ps)
   * - clock slew above 60 ps at TT
     - 45 pins, worst 167 ps
     - 1 pin, 70.0 ps
   * - port skew of clk at SS (sign-off, at most 50.85 ps)
     - 21.1 ps
     - 37.9 ps
   * - scan ports without a buffer
     - 6
     - none
   * - registers differing from the RTL
     - 71 of 13,862
     - none
   * - mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - IR drop VDD / VSS, power
     - 0.93% on VDD, 89.1 mW
     - 0.93% / 0.92%, 89.2 mW
   * - standard cells routed
     - 132,065
     - 132,845 (15,086 repair buffers, 1,711 clock buffers)

DRC passed (0 markers in the judged rules of the 111 of 551 windows that the deck sampled), as did LVS,
routing (0 opens, shorts and rule violations), equivalence with the synthesized netlist, the gate-level bench,
crossings and structure.

The project's own checks on this database: the scan shift simulation, the four-state reset simulation, the
SLVT share (15.2%), the floorplan and scan targets (starting utilization 54.6%, after a fix that finds the
synthesized database of the base variant) and the exception list at the lane accumulators passed. The clock
report failed its 30 ps port window at SS::

   clk    slow    12856    336.0    380.2    435.6     99.5    704     -8.4     39.4     30.0   FAIL
   clk    fast    12856    180.4    203.6    251.6     71.1    704     -3.7     28.8     30.0   PASS

Both misses stand in signoff/pending. The clock pin sits on a leaf whose buffer the ECO stage does not
consider, since it swaps only the drivers of signal slew misses.
