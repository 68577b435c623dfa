Runs eco-1 to eco-3: ECO rounds on the routed database of route-1
==================================================================

The routed database of run route-1 (runs/route_1.rst) missed sign-off on one setup endpoint (-12.9 ps at
SS), on signal slew at 71 pins, on clock slew at 45 pins, and on six scan ports without a buffer. Three
rounds of ``make do-eco`` ran on it, each reading ``6_final.odb`` of the base variant and writing the variant
``eco``. All three ran from the RTL of the freeze (commit dd74c83).

eco-1: new cells and a detailed route of the whole block
--------------------------------------------------------

The first form of ``flow/eco.tcl`` (committed in c55ebf9, after the run had started, with its macro step
moved unchanged into ``flow/macro_clock_buffers.tcl``) timed the database on its own extraction, which read
the same -12.9 ps and +3.8 ps as sign-off, and then:

- moved the clock pins of each macro off its register leaf onto a new BUFx12 fed from the leaf buffer's input
  net (eight buffers). The worst clock pin of route-1, ``series/row_entry[89]``, shared its BUFx8 leaf with
  the two 25 fF clock pins of a register file;
- put a BUFx4 beside each of the six scan ports that met a flop directly;
- ran repair_design (55 nets, 78 buffers), repair_timing for setup (14 resizings) and for hold (8 buffers);
- legalized the 117 new and resized cells with every other cell locked, and removed the wires of the 238 nets
  whose pins had changed.

Detailed routing at eight threads then had to visit the whole block. Its memory rose to 29 GB at 10% of the
first iteration and 41 GB at 20%, against 17 GB and 25 GB in the first iteration of route-1's own detailed
route at twelve threads, and the kernel stopped it at 45 GB of the machine's 47 GB (out of memory). No
database was written.

Cause and fix: on this machine a detailed route of the whole block fits only once, with nothing else running,
and an ECO that adds cells needs one. The macro clock buffers and the scan port buffers therefore moved into
the flow before routing (``flow/post_cts.tcl`` through ``flow/macro_clock_buffers.tcl``, and
``flow/pre_cts.tcl`` through ``flow/scan_port_buffers.tcl``), and the ECO stage was restricted to changes that
need no routing.

eco-2 and eco-3: threshold swaps only
-------------------------------------

The LVT, RVT and SLVT flavors of an ASAP7 cell share footprint, pins and metal, so a swap between them changes
no wire. ``flow/eco.tcl`` now chooses swaps: repair_timing for setup with threshold swaps as its only move,
and the fastest flavor for the driver of each net above the slew limit. ``flow/eco_apply.tcl`` applies them and
fails on any change other than a threshold swap and on any net without wires.

eco-2 made its swaps in the session of repair_timing. repair_timing had started the global router's watch on
the database, and the router deleted the wires of the nets of five swapped cells; the wire check stopped the
run (FLW-0986). eco-3 runs the choice and the swaps in two sessions (commit 94aa2c8):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - choice (``6_eco.log``, 4 threads)
     - setup: 3 swaps to SLVT on the two failing endpoints; slew: 13 drivers of nets above the limit to
       SLVT; 16 cells in all (``eco_swaps.txt``)
   * - application (``6_eco_apply.log``)
     - 16 swaps, every net routed; the flow's timing on the extraction of route-1: setup -12.9 ps to
       +6.1 ps, hold +3.8 ps unchanged, slew misses in the flow's report at both corners from 98 lines to 52
   * - final report and GDS
     - 15 minutes and 4.6 GB, then the GDS merge

Sign-off of eco-3
-----------------

``signoff run signoff/kellswater_gre.toml -j 6`` ran on the database of eco-3 for 40 minutes and was then
stopped, because the detailed route of run route-2 had started beside it and the machine's memory was at
43 GB. No report.json and no figures were written. The checks that had ended by then (log lines):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, grid, coverage, crossings, equiv, bench, lvs, macros,
       power, parasitics, corners, ir, gatesim, exceptions, constrained, sdc
     - PASS
   * - slack
     - PASS, 36 of 36: setup +0.9 ps at SS (func, ``rsp_ready`` to the response queue), +92.6 ps at TT,
       +139.2 ps at FF; hold +12.0 ps at SS, +6.6 ps at TT, +3.8 ps at FF (from ``timing/*/sta.tsv``)
   * - electrical
     - OPEN: slew above 320 ps at 23 pins at SS and TT and 52 at FF (worst 390 ps at
       ``pclk_reset.stage3/SI``, the unbuffered ``scan_in[7]``); six scan ports without a buffer
   * - clocks
     - OPEN: clock slew 167 ps at 45 pins at TT against 60 ps, as in route-1, since a swap cannot move the
       macro clock pins
   * - rtl, drc, routing, mutants, goals, record
     - not run: stopped

What stays open on this database: signal slew at 23 (SS) and 52 (FF) pins, clock slew at 45 pins, six scan
ports without a buffer, and the register difference in the ``rtl`` comparison (not run again; see the
specification's list of changes after the freeze). The remedies for the first three are in the flow of run
route-2, and for the last in its RTL.
