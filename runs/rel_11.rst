Run rel-11: ``make signoff`` of 0fdf11d, and its ECO stage again at 7f66c8a and at 2c25e67
===========================================================================================

The second layout of the RTL change 6d70731. ``make signoff`` ran from a clean checkout of 0fdf11d with an empty
build folder at the pinned thread counts, started at 14:55:49 on the machine of rel-10 (AMD EPYC, 15 cores, 47 GB).
Beside it ran, until the global-route stage ended, a trial of that stage with a 15 ps setup margin on a copy of this
run's tree-stage database (six threads), the interface checks at two lanes (Verilator), and short probes of the
placed databases of rel-10 and of this run.

Against rel-10, 0fdf11d gives the reciprocal unit a placement region of its own, a strip east of the Gram store
(x = 192.51 to 204.498 um, full height of the south strip), whose cells in rel-10 lay on both sides of the macros:
the worst path of rel-10 went from ``feed_index[0]`` at x = 170 um to x = 197, 172, 188, 192, 170, 193 and back to
169 um. The rate region now starts at 204.498 um. The global-route stage also pads macro inputs below 10 ps of hold
at FF, and runs ``repair_design`` again after its setup passes.

Stages up to the final report
-----------------------------

From the logs (``scripts/stage_times``)::

   base/3_3_place_gp                    10.3      2.5
   base/3_4_place_resized                4.9      1.6
   base/3_5_place_dp                     6.4      1.8
   base/4_1_cts                         16.8      2.7
   base/5_1_grt                         67.1      4.1
   base/5_2_route                      103.3     40.5
   base/6_report                         7.5      4.3
   total to the final report           225.8

- Placement: region densities at global placement (FLW-1051) gather 1,160 of 3,412 um2, reciprocal 618 of 1,075,
  rate 4,779 of 6,743 (0.71). The repair in detailed placement ended at -50.4 ps (rel-10 -47.3). On ``3_place.odb``
  the reciprocal unit has 99.9% of its cells in its strip (rel-10 85.0% in the shared region). On the placement
  parasitics at SS the reciprocal unit's worst endpoint moved from -58.6 to -36.1 ps and the rate unit's from +2.1
  to -46.2 ps (``rate_unit/stage_layer[0]``'s broadcast, before the tree stage's repair).
- Tree stage: 1,436 hold buffers (rel-10 1,169); at SS insertion 387.7 ps mean, skew 80.2 ps, port window -18.2 /
  +6.6 ps. Its setup repair began at -170.2 ps and ended at -176.3 ps on 70 endpoints (rel-10 +15.1 ps), on four
  buffers that the stage had taken to ``HB3xp67_ASAP7_75t_SL``, a delay cell that the flow's dont-use list bars:
  ``scan_enable_buffer_2_304`` (606 ps of slew into ``pclk_reset.stage3/SE``) and three repair buffers in lane 2.
  Which step of the stage chose them was not found. The global-route stage's design repair mended them.
- Global-route stage, 67.1 minutes: design repair 1,599 buffers in 829 nets; setup repair to the 30 ps margin ended
  at -121.1 ps on lane 1's partial products, and the passes on the rerouted nets took it to -4.4, -0.8 and -0.8 ps;
  37 scan-link pads, 10 macro-input pads (worst 2.48 ps at FF before them), the second design repair 40 buffers in
  24 nets, slew round 5 swaps then none. The stage ended at -0.8 ps of setup and +0.1 ps of hold with no slew or
  capacitance miss, and the port window on the global routes at -13.2 / +8.7 ps (PASS).
- The trial of this stage with a 15 ps margin, on the same tree-stage database, ended at -7.7 ps in 62.8 minutes,
  so the 30 ps margin stays.
- Detailed routing, 103.3 minutes at ten threads, peak 40.5 GB: 39,763, 6,647, 5,235, 359, 127, 104, 67, 67, 15,
  15, 10, 10, 2, 2, then 1 violation for the last 39 of its 52 passes, an M2 spacing violation, between
  ``channel_store.read_data[54]`` and the obstruction of ``channel_store.u_cs0/u_ram`` at (92.874, 141.525) um, within
  13 nm of the macro's west edge, where its pins are.

ECO stage and sign-off of 0fdf11d
---------------------------------

The routed extraction read -38.7 ps of setup (rel-10 -87.0) and -5.3 ps of hold. The ECO stage swapped 43 cells for
hold (+3.1 ps at FF), none for slew, threshold swaps for setup to -19.8 ps, and 2 leaf buffers to a slower flavor, to
-8.7 ps on 4 endpoints. ``make signoff`` ended with status 2 after 4 hours 38.5 minutes at a peak of 42.4 GB:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: channel_store.read_data[54] and
                inst:channel_store.u_cs0/u_ram at 92.874 141.525 um
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row kellswater_gre:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.008675 ns, clk_reset.stage3$_DFF_P_/QN to param_sync.set_lambda[7]$_DFFE_PP_/D;
                4 of 27437 endpoints miss, by 0.02098 ns in all
   SIGNOFF FAIL kellswater_gre (not signed off): 25 passed; failed: routing, electrical; open: slack

Hold passed (+3.1 ps at FF), and slew and capacitance passed, so the electrical failure is only the pending row that
had to go. DRC, LVS, IR, equivalence, gate simulation, bench, coverage and mutants passed. Every own check passed:
scan shift (8 chains), the four-state reset run, SLVT 19.9%, the floorplan targets, the region share (reciprocal unit
99.9%, every unit over 1,000 cells at least 90%), the accumulator exceptions and the clock report (``clk`` at SS
insertion 354.6 ps mean, skew 108.8 ps, port registers -14.4 / +13.8 ps around the mean, PASS). Figures: 125,784
cells at synthesis, cell area 17,764 um2, wire 862,381 um, power 89.984 mW.

The setup miss is the ``clk`` reset's release into the parameter set in use at the west edge, through the load path
of the held set: ``clk_reset.stage3`` at the inner corner, its select ``_4770_``, then wire buffers out to the
AOI21 cells of the load path and back to ``param_sync.set_lambda``. Every cell on it is SLVT, and the capture leaf
``clkbuf_leaf_113_clk_regs`` is already an RVT BUFx4, so the capture-clock step had no swap.

ECO stage of 7f66c8a
--------------------

The capture-clock step now passes a leaf that is already in its slowest flavor to the buffers above it (up to three
levels), and a launch-clock step follows. Run alone on this run's routed database and its ECO swaps, in a separate
folder, it took three clock buffers to a slower flavor: setup -8.7 to +1.3 ps at SS, hold +3.1 ps at FF, the launch
step with nothing left to do.

The ECO stage and the sign-off were then run again in this run's build folder from 73b77a8 (7f66c8a with the pending
list emptied), with ``make do-eco``, ``make signoff-run`` and ``make own-checks``. The stages before the ECO stage were
not rerun, since no input of theirs changed. ``make do-eco`` took 16.5 minutes: 151 swaps chosen by the first step,
then the capture-clock step's three buffers, 155 in all, setup +1.3 ps and hold +3.1 ps in the stage's own timing.
The sign-off (``signoff run signoff/kellswater_gre.toml -j 11 --out build/signoff/full --record``) then read:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed

with the worst setup slack +1.3 ps at SS and the worst hold slack +3.1 ps at FF in both modes
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Its routing check reads the same database wires as before, so
the M2 violation is still the one failure (below). The sign-off's other checks passed as in the first sign-off.

.. code-block:: text

   FAIL  routing      5 of 6 items passed
   SIGNOFF FAIL kellswater_gre (not signed off): 27 passed; failed: routing

The own checks passed again on the new database: scan shift (8 chains, 0 mismatches), the four-state reset run,
SLVT 19.9%, floorplan, region share, accumulator exceptions and the clock report (``clk`` at SS insertion 354.8 ps
mean, port registers -14.6 / +13.6 ps). ``runs/signoff.csv`` holds this sign-off's figures (``--record``).

Cause and next step
-------------------

The region of its own kept the reciprocal unit together, and the global-route stage closed in two thirds of
rel-10's time. What is left is one wire: ``channel_store.read_data[54]`` runs from the pin ``rd_out[54]`` at
(92.892, 117.132) um on CS0's west edge to two cells of the Gram build near x = 87 um, y = 141.6 um, and detailed
routing left an M2 segment of it within 13 nm of the macro's obstruction. The ECO stage changes thresholds only. The
next run needs that net routed again on the routed database (its wires destroyed and an incremental detailed route,
which eco-1 found too large for this machine at eight threads as a whole-block route), or a keep-out of M2 along the
macro edges before routing. The ECO stage's timing then has +1.3 ps of setup left.

ECO stage of 2c25e67: the violating net rerouted (run rel-11-eco2)
------------------------------------------------------------------

2c25e67 adds a first step to the ECO stage, ``flow/eco_reroute.py``. It reads the base variant's routing report
(``5_route_drc.rpt``), and routes the nets that it names again with every other wire where it is. Two trials came
before it, both on this run's ECO database, in a separate folder at four threads:

- eco-5: the net's wires destroyed, an incremental global route, then ``detailed_route`` on the routed block. The
  detailed router took up the whole block again: track assignment of all 586,251 vertical guide wires, as in the
  full route, and 19 GB two minutes into its first pass. Stopped.
- eco-6: the step as committed. In a scratch copy of the design, the wires, vias and patches of the other 128,055
  signal and clock nets became 5,368,012 routing obstructions of the same shapes and the nets were removed, so that
  the global and detailed routers saw one net and everything else as fixed metal. The global route gave it 31 um;
  detailed routing left 37, then 1, then 0 violations in three passes; the new wires (77 shapes) were copied into
  the real database and compared shape by shape with the scratch routing. 2 minutes, 6.3 GB.

The ECO stage of 2c25e67 was then run in this run's build folder (``make do-eco``, 20.1 minutes, peak 6.3 GB), on
the base variant's routed database, with the stages before it not rerun. Its reroute step gave the same result as
eco-6: 0 violations in the scratch routing, the net now 32 um on M5 to M7 with 19 vias, where it had run on M3
along the macro's edge and stepped down to M2 beside it. The threshold steps then gave the same figures as the
stage of 7f66c8a: routed extraction -38.7 ps of setup, 155 swaps, +1.3 ps setup and +3.1 ps hold in the stage's
own timing. The own checks (``make own-checks``, two threads) passed again: scan shift (8 chains, 0 mismatches),
SLVT 19.9%, the region share (reciprocal unit 99.9%) and the clock report (``clk`` at SS insertion 354.8 ps mean,
port registers -14.6 / +13.6 ps, PASS) among them. The sign-off ran from ef3fcdb (2c25e67
and e0ebfd9, which adds the bad-input run of the reroute step, with the pending list emptied), as ``signoff run
signoff/kellswater_gre.toml -j 7 --out build/signoff/full --record`` (33.8 minutes, peak 11.6 GB):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1810 s
   PASS  drc          3 of 3 items passed, 1944 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  electrical   13 of 13 items passed, 487 s
   SIGNOFF PASS kellswater_gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +1.3 ps at SS and hold +3.1 ps at FF; 125,784 cells at synthesis, cell area 17,764 um2, wire 862,382 um,
power 89.984 mW (``runs/signoff.csv``). This is a signed-off layout of the present RTL. It is not one
``make signoff`` of one commit: the stages up to the final report ran from 0fdf11d, the ECO stage from 2c25e67 and
the sign-off from ef3fcdb. No file that the stages before the ECO stage read differs between 0fdf11d and 2c25e67.

Release verdict and hand-off (release 1.2)
------------------------------------------

On the same database, from 5592fac (pending list empty), ``signoff run signoff/kellswater_gre.toml --release -j 5
--out build/signoff/release`` took 43.1 minutes at a peak of 11.6 GB, beside ``make handoff`` (two threads) and the
run rel-12:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 2496 s
   PASS  drc          3 of 3 items passed, 2573 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kellswater_gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` built and read back every view in 17.9 minutes at a peak of 3.3 GB. The read-back reproduced the
sign-off's worst slack in both modes at SS and FF within 0.2 ps (doc/integration.rst, section Hand-off views).
``make pin-table`` on the final database gave the committed pin table unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-10 (3d1d42e)
     - rel-11 (0fdf11d)
   * - Reciprocal unit in its region, placed / final
     - 85.0% / 84.7%
     - 99.9% / 99.9%
   * - Tree stage setup
     - +15.1 ps
     - -176.3 ps (four HB3xp67 cells)
   * - Global-route stage setup, minutes
     - -18.5 ps, 99.5
     - -0.8 ps, 67.1
   * - Detailed routing minutes, violations left
     - 82.0, 0
     - 103.3, 1
   * - Routed setup before / after the ECO stage
     - -87.0 / -26.8 ps
     - -38.7 / -8.7 ps
   * - Sign-off hold at FF
     - -0.6 ps
     - +3.1 ps
   * - Electrical
     - 2 capacitance, 2 slew pins over
     - pass
   * - Clock report at SS (insertion, port window)
     - 366.0 ps, +39.0 ps (FAIL)
     - 354.6 ps, +13.8 ps (PASS)
   * - Wire, power
     - 867,200 um, 89.845 mW
     - 862,381 um, 89.984 mW

``runs/rel_11_units.png`` is the final database of the ECO stage of 0fdf11d drawn by unit (``scripts/unit_picture.py``);
the reruns of the ECO stage change thresholds and the one rerouted net only, so the picture holds for them too.
