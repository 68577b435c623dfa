Run rel-12: ``make signoff`` of 2c25e67 from an empty build folder
==================================================================

The flow of release 1.2 as one run of one commit. ``make signoff`` ran from a clean checkout of 2c25e67 with an
empty build folder at the pinned thread counts, started at 21:19:46 on the machine of rel-11 (AMD EPYC, 15 cores,
47 GB). Beside it ran the ECO stage and sign-off of rel-11-eco2, the release verdict and hand-off of release 1.2,
the placement trial du-1 (four threads, stopped before detailed routing began here) and short probes.

2c25e67 differs from 0fdf11d, whose run was rel-11, only in the ECO stage (``flow/eco_reroute.py``,
``flow/eco_skew.tcl``, ``flow/eco.tcl`` and the ECO part of the Makefile) and in documents.

Stages up to the final report
-----------------------------

Every stage repeated rel-11. The tree stage's metrics were equal to rel-11's, the global route gave the same
wirelength, and detailed routing went through the same counts of violations pass by pass, ending with the same
single M2 spacing violation at channel store 0 (``5_route_drc.rpt``)::

   violation type: Metal Spacing
       srcs: inst:channel_store.u_cs0/u_ram net:channel_store.read_data\[54\]
       bbox = (92.8670, 141.5160) - (92.8800, 141.5340) on Layer M2

From the logs (``scripts/stage_times``), in minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - rel-11
     - rel-12
   * - global placement (3_3)
     - 10.3
     - 12.5
   * - tree (4_1)
     - 16.8
     - 18.2
   * - global route (5_1)
     - 67.1
     - 73.8
   * - detailed route (5_2), peak
     - 103.3, 40.5 GB
     - 100.7, 40.3 GB

The stages before detailed routing shared the machine with the other runs above, which accounts for their longer
times.

ECO stage and sign-off
----------------------

The reroute step found the one violation and rerouted ``channel_store.read_data[54]`` as in rel-11-eco2: 128,055
other nets held as 5,368,012 obstruction shapes, 0 violations in the scratch routing, 77 shapes copied. The
threshold steps then gave rel-11-eco2's figures: routed extraction -38.7 ps of setup and -5.3 ps of hold, 43 cells
slower for hold, 155 swaps, four leaf buffers slower for setup, and +1.3 ps setup and +3.1 ps hold in the stage's
own timing.

The sign-off (``signoff run signoff/kellswater_gre.toml -j 11 --out build/signoff/full --record``) read the same
figures as rel-11-eco2, and every check's items passed. The verdict is FAIL only because 2c25e67 still carries the
pending row of the routing violation, which ef3fcdb removed for rel-11-eco2, and a row under which nothing fails
must go:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1444 s
           fail pending/*: nothing fails under the pending row kellswater_gre:routing: remove the row
   SIGNOFF FAIL kellswater_gre (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

Setup +1.3 ps at SS and hold +3.1 ps at FF, 125,784 cells at synthesis, cell area 17,764 um2, wire 862,382 um,
power 89.984 mW. The own checks passed as in rel-11-eco2: scan shift (8 chains, 0 mismatches), SLVT 19.9%, the
region share (reciprocal unit 99.9%) and the clock report (``clk`` at SS insertion 354.8 ps mean, port registers
-14.6 / +13.6 ps, PASS). ``make signoff`` ended with status 2 after 4 hours 46.2 minutes at a peak of 42.3 GB.

So one ``make signoff`` of one commit rebuilds release 1.2's layout and figures from an empty build folder. With
the pending list of 2c25e67 emptied, as at ef3fcdb, its sign-off has no failing item.
