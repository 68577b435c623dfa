Project checks on bad inputs
============================

Each of the project's own checks was run on the first synthesized and floorplanned database and
on a damaged copy of its input, to show that it fails where it should. The copies were made in
``build/flow/scratch`` and are not kept.

=============================  ==========================================  =======  =======
Check                          Bad input                                   Good     Bad
=============================  ==========================================  =======  =======
``scripts/slvt_share``         netlist with every RVT cell renamed SLVT    exit 0   exit 1
``scripts/accumulator_...``    ``func.sdc`` plus a multicycle path to the  exit 0   exit 1
                               Q accumulator of lane 2
``scripts/check_floorplan``    floorplan with bank 1 turned to R180        exit 0   exit 1
``scripts/flow_reports``       supply report saying VSS is open, and an    exit 0   exit 1
                               illegal macro in the setup report
``scripts/flow_reports``       setup report of route-1's placed database   exit 0   exit 1
(reset bounds)                 with a third unconstrained endpoint added,
                               and one with the presetn bound at -3.2 ps
``flow/report_clock.tcl``      the tree of run cts-0, and that of cts-1    PASS     FAIL
                               before its port registers were moved
``tests/scan/run.sh``          netlist with one SI tied low, and a chain   PASS     FAIL
                               list with a flop on the wrong chain
``flow/eco_apply.tcl``         swap list that turns an OAI22x1 of route-1  exit 0   exit 1
(threshold swaps only)         into a NAND2x1                              (eco-3)  (FLW-0983)
``flow/eco_apply.tcl`` (every  route-1 with its swaps made in the session  exit 0   exit 1
net keeps its wires)           of repair_timing, whose global router then  (eco-3)  (FLW-0986,
                               deleted the wires of the swapped cells'              eco-2)
                               nets; the check then stood in that session
``scripts/region_share``       place-9's placed database with every cell   exit 0   exit 1
                               of lane 2 moved 40 µm east, into lane 3's            (0.0%)
                               slice
``scripts/region_share``       the regions of ``flow/regions.tcl`` with    exit 0   exit 1
(unit not found)               the series' pattern misspelt ``serie``               (no cells
                                                                                    found)
``scripts/check_floorplan``    release-3's global-routed database, whose   exit 0   exit 1
(macro pins on the tracks)     banks and upper Gram store have every pin
                               12 or 18 nm off the M4 tracks (CI of
                               4523a54)
``flow/eco_reroute.py``        routing report with a line in no known      exit 0   exit 1
(routing report)               form; one whose source ``obs:`` has no      (eco-6)  (FLW-1132,
                               name; a report path that does not exist              1131,
                                                                                    1130)
``flow/eco_reroute.py``        rel-11's routed database, rerouted with     exit 0   exit 1
(copy of the new wires)        every copied point moved 1 nm east          (eco-6)  (FLW-1146)
                               (``make eco-reroute-bad-copy``)
=============================  ==========================================  =======  =======

SLVT share
----------

::

   1_2_yosys.v: 123831 standard cells, LVT 16694, RVT 80770, SLVT 26367
   PASS: SLVT share 21.3% (limit 35%)

   1_2_yosys_all_slvt.v: 123831 standard cells, LVT 16694, RVT 0, SLVT 107137
   FAIL: SLVT share 86.5% (limit 35%)

Exceptions at the lane accumulators
-----------------------------------

The check reads the database with the slow-corner Liberty, sources each mode's SDC with the
exception commands wrapped, and finds the 320 accumulator registers (two 40-bit accumulators in
each of the four lanes). A path exception reaches them when ``find_timing_paths`` finds one of
its paths ending or starting there. A constant or a disabled arc reaches them when it removes a
pin from the fan-in cone of an accumulator's D input. The good constraints give:

::

   func.sdc: 320 accumulator registers, 6 path exceptions and 2 constants or disabled arcs read
   shift.sdc: 320 accumulator registers, 6 path exceptions and 2 constants or disabled arcs read
   PASS: no exception reaches a lane accumulator

A copy of ``func.sdc`` with a two-cycle setup and a one-cycle hold to
``g_lane[2].lane/acc_q*`` gives:

::

   func_multicycle.sdc: 320 accumulator registers, 8 path exceptions and 2 constants or disabled arcs read
     reaches the accumulators: set_multicycle_path 2 -setup -to g_lane[2].lane/acc_q[0]$_DFFE_PP_ ...(40 objects)
     reaches the accumulators: set_multicycle_path 1 -hold -to g_lane[2].lane/acc_q[0]$_DFFE_PP_ ...(40 objects)
   FAIL: the exception list is not empty or could not be made

The case analysis on ``scan_en`` and ``test_mode`` does not reach the accumulators, because the
accumulators have no reset and the scan enable acts inside the scan flop.

Floorplan and scan targets
--------------------------

On the floorplan every item passed, with a starting utilization of 53.5% and 11,871 scan flops
beside the four reset synchronizer stages. Bank 1 turned to R180 in a copy gives:

::

   FAIL macros: fakeregfile_64x64 work_banks.g_bank\[1\].bank/macro at 69.292 -25.840 R180
     orientation R180, off the site and row grid, outside the core of the L, pin channel leaves the core
   FAIL: 1 floorplan or scan targets missed

Flow reports
------------

A missing report fails on its own (``FAIL report missing: .../3_setup_check.rpt``). With the
report back and two items damaged:

::

   FAIL illegal macros:
   macro gs1: illegal, orientation R180
   FAIL supply VSS: unconnected (PSM-0069 Check connectivity failed on VSS)

The scan chains are not stitched yet, so ``check_floorplan`` says so and judges no chain.

Clock report
------------

The clock report marks a clock and corner FAIL when a register on a port path arrives further from the mean
than the smaller of 5% of the period and 30 ps. On the tree of run cts-0 and on that of cts-1 before the port
registers were moved (runs/cts_1.rst) it failed, and ``make clock-report`` exits non-zero on such a report::

   clk    slow    12854    373.8    418.2    476.6    102.9    704     -2.5     41.6     30.0   FAIL
   clk    slow    12856    359.3    389.6    460.7    101.4    704    -10.5     30.0     30.0   FAIL

After the move it passed with 28.1 ps.

Scan shift simulation
---------------------

The shift simulation and the test that breaks a chain on purpose are recorded in runs/scan_shift.rst.

Region share
------------

The copies were made outside the checkout from place-9's database after detailed placement
(``3_5_place_dp.odb``), which itself passes with 93.5 to 100% of each unit inside its region.

::

   g_lane[2]          lane_2        10788       0    0.0%   FAIL      10969 cells, 0.0% inside
   FAIL: 1 units below 90% inside their regions or not found

   serie              series            0       -       -  FAIL no cells found
   FAIL: 1 units below 90% inside their regions or not found

Macro pins on the tracks
------------------------

The check of ``scripts/check_floorplan`` that every macro pin on a horizontal layer has its centre line on a track
of that layer, run on release-3's global-routed database (runs/release_3.rst) and on the CI-style placement of
commit 4523a54, which passed all eight macros (208, 139 and 267 pin shapes each)::

   PASS macros: gram_store.u_gs0/u_ram: 139 of 139 pin shapes on a horizontal track
   FAIL macros: gram_store.u_gs1/u_ram: 0 of 139 pin shapes on a horizontal track, off: {rd_out[0] at y = 49.470 on M4} ...
   FAIL macros: work_banks.g_bank\[0\].bank/macro: 0 of 208 pin shapes on a horizontal track, off: {rdata_out[0] at y = 56.808 on M4} ...
   FAIL: 5 floorplan or scan targets missed
