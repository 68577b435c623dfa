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

Fill, the final report, the ECO stage and the sign-off run of this database were still running when this
record was written; their results are not part of it.
