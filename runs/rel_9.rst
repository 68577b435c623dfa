Run rel-9: ``make signoff`` of 0322d75
======================================

A release run for release 1.2 on the machine of runs rel-7 and rel-8 (AMD EPYC, 15 cores, 47 GB). ``make signoff``
ran from a clean checkout of commit 0322d75 with an empty build folder, at the pinned thread counts of the Makefile,
started at 00:12:46. Beside it ran, until 00:33, the CI flow (``make ci-flow``, six threads, in another build
folder), and later only short reads of its logs and reports. 0322d75 holds, against release-6's b4d264f: the response queue
as a ring whose head loads a value chosen without ``rsp_ready`` (specification, changes after the freeze), the
ECO stage's capture-clock step (``flow/eco_skew.tcl``), the ``clk`` reset synchronizer with its selects at the
inner corner of the L after global placement, the parameter set in use in the west edge region, and the slew
rounds of the global-route stage.

Stages up to detailed routing
-----------------------------

From the logs (``scripts/stage_times``)::

   base/1_2_yosys                        4.9      0.7
   base/2_1_floorplan                    3.1      1.3
   base/3_3_place_gp                    11.4      2.5
   base/3_4_place_resized                4.4      1.6
   base/3_5_place_dp                     6.4      1.9
   base/4_1_cts                         17.3      2.6
   base/5_1_grt                         46.6      4.0
   total to the global route            95.6

- Placement moved the three reset synchronizer flops, five selects and one inverter to the inner corner (FLW-1066).
- Tree stage: 1,269 hold buffers for 1,140 endpoints; ``4_clock_tree_balanced.rpt`` at SS: insertion 390.0 ps mean,
  skew 76.8 ps, port window -17.9 / +18.5 ps (PASS), at FF -6.8 / +9.2 ps.
- Global-route stage: 1,001,568 um of global routes with no overflow; design repair 1,315 buffers in 673 nets and
  635 cells resized (1,007 slew and 3 capacitance misses); setup repair 421 buffers and 789 cells resized (581 to a
  faster flavor); 7 delay buffers ahead of 24 early port registers, which took the port window at SS on the global
  routes from -21.3 / +18.0 to -11.6 / +18.4 ps (PASS; FF -5.9 / +10.0); one setup pass on the rerouted nets, -0.2 to
  +7.5 ps; 32 input hold buffers; slew rounds: 4 drivers given the next drive, then none left. The stage ended at
  +7.5 ps of setup (against a repair margin of 15 ps) and +0.1 ps of hold, with no slew, capacitance or fanout miss.

Detailed routing
----------------

``base/5_2_route`` took 56.9 minutes at ten threads, with a peak of 39.1 GB (the earlier machine took 146.6 minutes
for release-6). Violations after each iteration: 36,657, 5,634, 4,109, 122, 16, 1, 1, 0; the routed wire is
789,134 um (release-6 824,061). The stages up to fill took 153.1 minutes in all.

Final report and ECO stage
--------------------------

The base variant's final report (6.9 minutes) read -75.9 ps of setup at SS (total -1,857.9 ps) on the routed
extraction, where the global-route stage had closed at +7.5 ps: the global routes' parasitics were again about
80 ps optimistic (release-6: -5.3 to -71.6 ps). The ECO stage (``6_eco.log``, ``6_eco_skew.log``), in its own timing
on the extracted parasitics with both corners loaded:

- before: setup -75.9 ps, hold -7.0 ps; port registers of ``clk`` up to 20.3 ps after the mean at SS (target
  25.0 ps), so the port clock step swapped no clock buffer;
- hold step: 46 endpoints under 4.0 ps at FF, 42 cells to a slower flavor; a second round found 13 with no cell
  left to swap;
- setup step (threshold swaps only): 152 endpoints, 219 cells to a faster flavor, -75.9 to -11.7 ps (total -142.7 ps
  on 36 endpoints), the worst ``work_banks.g_bank[2].bank/macro/wmask_in[0]``; no slew miss;
- capture-clock step: 36 endpoints below 0 ps, no leaf buffer could go to a slower flavor;
- 261 swaps applied; setup -11.7 ps and hold -0.7 ps in the stage's own timing.

Sign-off
--------

``signoff run signoff/kellswater_gre.toml -j 11 --out build/signoff/full --record`` began at about 03:13 and gave
**SIGNOFF FAIL**, 27 checks passed, slack failed, and frozen, antenna, rebuilt, levels, faults and record not
applicable. ``make signoff`` ended with status 2 after 3 hours 20.0 minutes at a peak of 41.0 GB (``/usr/bin/time``).
Figures: 124,710 cells at synthesis, cell area 17,541 um2, wire 789,130 um, power 89.575 mW, setup -11.7 ps, hold
-0.7 ps, group lane cycles 720. Electrical passed (no slew, capacitance or fanout miss; the parameter set's wire
no longer crosses the die), as did DRC, LVS, routing, IR, equivalence, RTL comparison, gate simulation, bench,
coverage and mutants:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 414 s
           fail setup/func/SS: -0.011714 ns (at least 0), series/lanes_owned$_DFF_P_/QN to work_banks.g_bank[2].bank/macro/wmask_in[0]; 36 of 27304 endpoints miss, by 0.1427 ns in all
           fail hold/func/FF: -0.000666 ns (at least 0), rate_unit/entry_real[15]$_DFF_P_/QN to reciprocal_unit/g_stage[4].divisor_in[12]$_DFF_P_/SI; 1 of 27299 endpoints miss, by 0.000666 ns in all
           fail hold/shift/FF: -0.000666 ns (at least 0), rate_unit/entry_real[15]$_DFF_P_/QN to reciprocal_unit/g_stage[4].divisor_in[12]$_DFF_P_/SI; 1 of 27292 endpoints miss, by 0.000666 ns in all

The setup misses are the series' lane ownership register into the write mask of working bank 2, a macro input with
50 ps of setup; the ``rsp_ready`` and reset paths of release-6 and eco-4 no longer appear. The hold miss is a scan
link from the rate unit into the reciprocal unit with no cell between the two flops, which a threshold swap cannot
slow; the ECO stage's hold step had left 13 such endpoints under its 4 ps target.

Own checks (``build/signoff/own_checks.log``): scan shift of the 8 chains passed (1,936 bits, 18,855 ns), the
four-state reset run passed, SLVT 18.5% (limit 35%), the floorplan and scan targets passed, the clock report passed
(``clk`` at SS: insertion 369.3 ps mean, skew 110.0 ps, port window -22.7 / +20.3 ps against 30 ps; at FF -13.1 /
+9.7 ps), and no exception reaches a lane accumulator. The region share failed for one unit: ``reciprocal_unit``
has 89.0% of its 4,180 cells inside the gather region (target 90%); every other unit of over 1,000 cells has 97.3
to 100%. ``signoff run --release`` and ``make handoff`` were not run, since sign-off failed.

Against release-6: the setup miss moved from ``rsp_ready`` into the response queue (-7.2 ps, 14 endpoints) to the
series' ``lanes_owned`` into working bank 2's write mask (-11.7 ps, 36 endpoints); the slew miss is gone; hold went
from +3.3 ps to -0.7 ps on one scan link; wire from 824,061 to 789,130 um and power from 90.554 to 89.575 mW.

``runs/rel_9_units.png`` is the final database of the ECO stage drawn by unit (``scripts/unit_picture.py``). The
reciprocal unit (cyan) lies in the gather region's strip beside the Gram store and in the channel between its two
macros; where its 460 cells outside the region lie was not measured.
