Run rel-10: ``make signoff`` of 3d1d42e
=======================================

The first layout of the RTL change 6d70731, which mends five faults at the ports (specification, changes after the
freeze). ``make signoff`` ran from a clean checkout of 3d1d42e with an empty build folder at the pinned thread
counts, started at 04:04:05 on the machine of rel-9 (AMD EPYC, 15 cores, 47 GB). Beside it ran the Verilator builds
and runs of the interface checks and one ``signoff --only lock,design,bench,coverage,mutants`` at four threads
(until about 05:08), and later only probes of the databases of rel-9 and of this run's finished stages.

Against rel-9, 3d1d42e adds to the flow: a BUFx4 for every eight pins of each of the eight write mask nets of the
working banks after global placement, a buffer ahead of every scan input below 10 ps of hold at FF at the
global-route stage, and a setup margin of 30 ps instead of 15 in that stage's repairs.

Stages up to detailed routing
-----------------------------

From the logs (``scripts/stage_times``)::

   base/3_3_place_gp                    12.5      2.5
   base/3_4_place_resized                5.7      1.6
   base/3_5_place_dp                     6.8      1.9
   base/4_1_cts                         17.8      2.7
   base/5_1_grt                         99.5      4.2
   base/5_2_route                       82.0     40.9
   base/6_report                         7.7      4.4
   total to the final report           242.2

- Placement: 32 write mask buffers on 8 nets (FLW-1069). The repair in detailed placement began at -597.7 ps and
  ended at -47.3 ps, where rel-9's began at -1,211.0 ps on ``work_banks.g_bank[1].bank/macro/wmask_in[63]`` and ended
  at -97.7 ps; no write mask pin is a worst endpoint any more.
- Region share at placement (``scripts/region_share`` on ``3_place.odb``): the gather grew from 8,362 to 8,849
  cells with the 40-bit noise path, and the reciprocal unit, which shares its region, fell from 89.0% to 85.0%
  inside it. On rel-9's final database every one of the reciprocal unit's 460 cells outside the region lay within
  5 um east of the region's east edge (x = 192.54 to 197.53 um), along its whole height.
- Tree stage: setup +15.1 ps (rel-9 +10.2), 1,169 hold buffers (1,269); at SS insertion 382.8 ps mean, skew
  65.7 ps, port window -8.5 / +15.7 ps.
- Global-route stage, 99.5 minutes (rel-9 46.6): design repair 1,569 buffers in 802 nets; setup repair to the 30 ps
  margin 692 buffers and 1,481 cells resized, ending at -22.9 ps on
  ``reciprocal_unit/g_stage[1].g_next.doubled[2]``, a path of the reciprocal unit that read +8.5 ps on the tree
  stage's placement parasitics; 26 delay buffers ahead of 99 early port registers; three further passes, -41.7 to
  -29.0, -29.0 to -24.9 and -24.9 to -11.0 ps; 12 input hold pads and 109 scan-link pads; slew rounds 15, 2 and 0
  drivers swapped. The stage ended at -18.5 ps of setup and +0.1 ps of hold, with one slew miss (``_4770_/B``, a
  select of the ``clk`` reset fed from beside the ``rst_n`` pin, 343.7 ps) and two capacitance misses (``_5214_/Y``
  and ``_5210_/Y``, AOI21x1 cells of the parameter set's load path, 26.9 and 25.9 fF against 23.04 fF), which the
  slew rounds do not mend. Its port window on the global routes was -13.8 / +67.6 ps at SS (FAIL).
- Detailed routing, 82.0 minutes at ten threads, peak 40.9 GB: 40,583, 7,456, 5,650, ... 8, 8, 0 violations;
  867,203 um of wire (rel-9 789,134).

Final report and ECO stage
--------------------------

The routed extraction read -87.0 ps of setup (total -1,935.2 ps). The ECO stage swapped 5 clock buffers ahead of
late port registers (60.2 to 29.6 ps after the mean at SS, target 25 ps), 14 cells for hold (one endpoint left
under 4 ps with no cell), 7 slew drivers, and threshold swaps for setup; its capture-clock step took 15 leaf
buffers to a slower flavor. It ended at -26.8 ps of setup and -0.6 ps of hold in its own timing, 190 swaps in all.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 2 pins over; worst wire25330/A 0.325 ns (at most 0.32), response/wire26320/A 0.3229 ns
           fail capacitance/func/SS: 2 pins over; worst _5210_/Y 28.56 fF (at most 23.04), _5214_/Y 25.99 fF
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.026829 ns, reciprocal_unit/feed_index[0]$_SDFFE_PP0P_/QN to
                reciprocal_unit/g_stage[1].g_next.doubled[2]$_DFF_P_/D; 18 of 27437 endpoints miss, by 0.2598 ns in all
           fail hold/func/FF: -0.000571 ns, gram_build/cs_read_address[8]$_DFF_P_/QN to
                channel_store.u_cs1/u_ram/addr_in[0]; 2 of 27431 endpoints miss

``signoff run signoff/kellswater_gre.toml -j 11 --out build/signoff/full --record`` gave **SIGNOFF FAIL**, 26
checks passed, slack and electrical failed, and frozen, antenna, rebuilt, levels, faults and record not applicable.
DRC, LVS, routing, IR, equivalence, RTL comparison, gate simulation, bench, coverage, mutants, crossings and the
rest passed. ``make signoff`` ended with status 2 after 4 hours 44.9 minutes at a peak of 42.9 GB
(``/usr/bin/time``). Figures: 125,780 cells at synthesis (rel-9 124,710), cell area 17,786 um2, wire 867,200 um,
power 89.845 mW, group lane cycles 720. The sign-off's bench is the configuration of 3d1d42e, without the
interface checks of ce6f665; those ran on the same RTL in a separate ``signoff --only`` run and passed.

Own checks (``build/make.log``): the four-state reset run, the SLVT share (18.5%), the floorplan and scan targets
and the accumulator exceptions passed. The region share failed for the reciprocal unit (84.7% of 4,229 cells inside
the gather region, target 90%). The clock report failed the port window at both corners: ``clk`` at SS insertion
366.0 ps mean, skew 82.8 ps, port registers -13.0 / +39.0 ps around the mean against 30 ps (FF -11.2 / +33.6 ps);
the ECO stage's port clock step had brought them to +29.6 ps in its own timing. The scan shift simulation stopped
with ``SCAN FAIL: no model for ICGx1_ASAP7_75t_SL``, because the ECO stage had swapped a clock gate to SLVT and the
script held a model for the LVT gate only. The script now takes the LVT model for the RVT and SLVT gates;
with it, ``tests/scan/run.sh`` on rel-10's final netlist passed (8 chains, 1,945 bits, 18,945 ns simulated).

Against rel-9:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-9 (0322d75)
     - rel-10 (3d1d42e)
   * - Global-route stage setup / minutes
     - +7.5 ps / 46.6
     - -18.5 ps / 99.5
   * - Routed setup before and after the ECO stage
     - -75.9 / -11.7 ps
     - -87.0 / -26.8 ps
   * - Sign-off setup, endpoints
     - -11.7 ps, 36 (write mask of bank 2)
     - -26.8 ps, 18 (reciprocal unit)
   * - Sign-off hold
     - -0.7 ps (one scan link)
     - -0.6 ps (two address pins of channel store 1)
   * - Electrical
     - pass
     - 2 capacitance and 2 slew pins over
   * - Wire, power
     - 789,130 um, 89.575 mW
     - 867,200 um, 89.845 mW
   * - Reciprocal unit inside its region
     - 89.0%
     - 84.7%

Cause and next steps
--------------------

The write mask trees and the scan-link pads did what they were for: no write mask pin and no scan link is among
the misses. The setup miss moved into the reciprocal unit, whose cells the larger gather pushed out of their shared
region, and the 30 ps margin doubled the global-route stage without closing it (-18.5 ps there, against rel-9's
+7.5 ps with 15 ps). The electrical misses are the parameter set's load path, whose AOI21x1 drivers sit with the
held set in the rate region and drive about 60 um of wire to the set registers at the west edge, and a response
queue wire; the ECO stage cannot add the buffers they need. The hold misses are two address pins of channel store
1, a macro input with 50 ps of hold. The next run needs room for the reciprocal unit (a region of its own, or a
larger gather region), buffers on the parameter set's load path before routing, and the stage's margin judged
again on a placement that closes.

``runs/rel_10_units.png`` is the final database of the ECO stage drawn by unit (``scripts/unit_picture.py``). The
reciprocal unit (cyan) fills the strip between the gather and the Gram store's macros and runs on east of them,
across the gather region's east edge at x = 192.51 um.
