Run route-1: the frozen RTL from synthesis to GDS
=================================================

Run route-1 took the frozen RTL (commit dd74c83) through the flow scripts of commit d4a95b8: synthesis, the L
floorplan and power grid, placement, the clock tree of run cts-1 (runs/cts_1.rst), global and detailed routing,
fill and the final database and GDS. The whole sign-off then ran on its database (runs/signoff.csv and the
section Sign-off below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes (threads)
   * - synthesis
     - 124,615 cells, 20,471 um2 with the macros
     - 10 (6)
   * - floorplan and grid
     - starting utilization 54.6% of the L (check_floorplan on the placed database)
     - 9 (6)
   * - placement
     - setup WNS -5.9 ps, TNS -19.4 ps on 14 endpoints at SS with placement parasitics
     - 34 (6)
   * - clock tree, repair
     - 6,993 hold buffers; WNS -0.1 ps, hold -0.7 ps; port registers within 28.1 ps of the mean
     - 24 (8), then 4 for the port-register move
   * - global route, repair
     - no overflow (M2 46.5%, M3 36.1%, M4 24.1%, M5 10.3%, M6 20.8%, M7 0.8%), 934,595 um of wire;
       47 buffers and 614 resizings for 413 setup endpoints, 375 hold buffers; no antenna violation
     - 52 (8), then 2 for the slew fix
   * - detailed route
     - no violation after nine iterations (39,261 after the first, mostly M2 end-of-line keep-out, spacing
       and shorts, then 5,681, 3,846, 97, 13, 10, 9, 9 and 0); no antenna violation; 1,390,557 vias
     - 130 (12), peak 41.4 GB (12)
   * - fill and final
     - 147,323 fill cells; extraction of 132,486 nets; the flow's drop estimate 5.56% on VDD and 3.77% on
       VSS (slow corner, 0.379 W at its default activity)
     - 15 (14), and 3 for the GDS

Cause and fix at global route
-----------------------------

The setup repair at global route swapped thresholds and sizes after repair_design had run, and left four nets
in the reciprocal unit with 31 loads each above the Liberty's 320 ps slew limit::

   reciprocal_unit/_5866_/B              320.00  452.51 -132.51 (VIOLATED)
   max slew violation count 120

A second repair_design on the global routes repaired nothing, since it does not count these nets. The
detailed route of that database was stopped, and ``flow/post_global_route.tcl`` now gives the driver of each net
with a slew miss the next drive of its cell (four OR3x1 to OR3x2). It ran on the stage's database as the
global-route hook does, before detailed routing started again, and left no slew miss, setup +0.1 ps and hold
+14.6 ps with the 15 ps margin on the global routes.

The clock-tree step likewise had its port-register move (``flow/balance_port_registers.tcl``) applied to its
database with the same script that the hook now runs.

Sign-off
--------

``signoff run signoff/kellswater_gre.toml -j 14 --record`` ran whole on the database and GDS of route-1 in both
modes, in 40 minutes, and ended SIGNOFF FAIL. Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at SS in ``func`` -12.9 ps on 1 of 27,296 endpoints; TT +92.6 ps, FF +139.2 ps; hold +12.0 ps at
       SS, +6.6 ps at TT, +3.8 ps at FF; ``shift`` setup +1.73 ns
   * - clocks
     - insertion 343 ps (SS), skew 109 ps, port registers 21.1 ps from the mean; clock slew 167 ps at TT on 45
       of 13,148 pins against 60
   * - electrical
     - signal slew above 320 ps on 71 pins at SS, 25 at TT and 62 at FF, worst 390 ps at
       ``pclk_reset.stage3/SI``; six scan ports reach a flop with no buffer
   * - ir, power
     - 0.93% (6.5 mV) static drop, 89 mW on the workload, of which 55 mW are the macros
   * - drc, lvs, antenna, routing
     - no violation (the deck ran on 111 of the 551 windows); LVS clean
   * - equiv, gatesim, bench, coverage, mutants, size, sdc, constrained, exceptions
     - passed; mutants 26 of 30 and 16 of 20, coverage 99.2% of lines and 96.9% of branches
   * - rtl
     - 71 of 13,862 registers' next states differ from the RTL (``reciprocal_unit.stage_divisor[1][*]`` and
       others), not yet studied
   * - structure, crossings
     - ``paddr[1:0]`` unread and not listed; ``scan_out[7]`` timed against ``clk`` while chain 7 is on
       ``pclk``; a shift-mode crossing entry that matched nothing. After the run the two bits were listed, the
       SDC of both modes times chain 7's scan ports against ``pclk`` and the entry was removed; ``signoff run
       --only crossings,structure`` on the same database then passed both checks

The rest of the failures were pending rows from before routing under which nothing failed any more; they are
removed. The project's own checks on the same database all passed: the scan shift simulation of the routed
netlist through all eight chains, the four-state reset simulation, SLVT at 15.6%, the floorplan and scan targets
(54.6% starting utilization), the clock report (port registers -11.0 to +20.9 ps around the mean at SS) and the
empty exception list at the lane accumulators.

Not done
--------

No ECO round was run on the routed database, so the setup miss and the slew misses stand. The whole sign-off was
not repeated after the configuration and SDC changes. Port buffers on the scan ports, and a better spread of M2
wiring (the first detailed-routing pass left 39,261 violations, most of them on M2 at 46.5% of its tracks, while
M5 to M7 carried under 21%), are for the next routed run.

