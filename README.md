# Kellswater-GRE

Kellswater-GRE is the regularized-MMSE group rate evaluator of a 64-antenna 5G massive-MIMO baseband SoC.
The MAC scheduler asks it which eight users of a 32-user pool to co-schedule on a subband, and the block
returns, for each candidate group, the per-layer and sum rates log2(1 + SINR) that a regularized MMSE
detector would reach. It keeps the pool's channel vectors (loaded over a 128-bit AXI4-Stream), builds the
pool's 32x32 Gram matrix on four complex MAC lanes, and evaluates each group with a three-term Neumann
series in place of the inverse. It is delivered as the ASAP7 hard macro `kellswater_gre` at 983.04 MHz, and
the SoC places four of them, one for each 100 MHz carrier.

![final layout by unit](runs/rel_11_units.png)

The picture is the final database of release 1.2 (run rel-11 with the ECO stage of 2c25e67) drawn by unit: the L
outline with the channel estimator's notch at the northeast, the Gram build and the two channel store macros in
the northwest arm, the series unit across it, the four lanes with their working banks along the south edge, then
the gather, the Gram store, the reciprocal unit's strip and the rate unit in the southeast arm (runs/rel_11.rst).

## Status

The RTL was frozen at commit dd74c83 (specification, section RTL freeze), and changed three times since, each time with its reason
in the specification's list of changes after the freeze. The last change is commit 6d70731. The interface checks
(`tb/interface_checks_tb.sv`) cover the port behaviour that it sets and run in the sign-off's bench, coverage and
mutant checks beside the design's bench. Release 1.1 and the runs up to rel-9 are of the RTL
before this change; the release runs rel-10 and rel-11 are layouts of it.

**Release 1.2 is commit 3167680**, the layout of the present RTL, recorded in runs/rel_11.rst. The flow places each unit in a
region of the floorplan (specification, section Floorplan). Release run `rel-11` is one `make signoff` from a clean
checkout of 0fdf11d with an empty build folder, 4 hours 38.5 minutes at a peak of 42.4 GB. It gave SIGNOFF FAIL on
one M2 spacing violation that detailed routing left beside the west edge of channel store 0
(`channel_store.read_data[54]`) and on setup, -8.7 ps at SS on four endpoints. Hold, electrical, DRC, LVS, IR and
every own check passed. The ECO stage was then run again on that routed database in the same build folder, with the
stages before it not rerun. At 7f66c8a it closed timing, and at 2c25e67 its new first step, `flow/eco_reroute.py`,
also rerouted the net with the violation, in a scratch copy of the design that holds every other wire as fixed
metal. The sign-off of that result (run rel-11-eco2), from ef3fcdb, gave **SIGNOFF PASS with 28 checks passed**,
and every own check passed. `signoff run signoff/kellswater_gre.toml --release` on the same database, from 5592fac
with the pending list empty, gave SIGNOFF PASS with 29 checks passed under the release bars, and `make handoff`
built every hand-off view from it (doc/integration.rst). The table below gives its figures, and runs/signoff.csv
holds them. The release is not one run of one commit: the stages up to the final report ran from 0fdf11d and the
ECO stage from 2c25e67, and no file that the stages up to the final report read differs between the two commits.
`make signoff` of 2c25e67 as one run from an empty build folder (run rel-12, runs/rel_12.rst, 4 hours 46.2 minutes
at a peak of 42.3 GB) repeated every stage and figure. Its verdict was SIGNOFF FAIL only on the pending row that
2c25e67 still carried for the routing violation, which had nothing left under it, and every check's items passed. The earlier
release runs (release-3 to release-6, rel-7 to rel-10) have their records in runs/ and their figures in
runs/runs.csv.

Release 1.1 is commit 5005662, of the RTL before 6d70731, and records run `release-2`: one `make signoff` from a clean checkout with an
empty build folder at the pinned thread counts (runs/release_2.rst). Its stages ran from commit 08a5b20 up to the
final report and from cb03ffa, which adds the ECO stage's clock step, for the ECO stage and the sign-off, so that
cb03ffa repeats the run. The sign-off gave SIGNOFF PASS, with 28 checks passed and none failed, and every one of
the project's own checks passed, the clock report's port window among them (23.3 ps against 30 ps). `make signoff`
ended with status 0 after 3 hours 11 minutes, with a peak of 39.5 GiB. `signoff run signoff/kellswater_gre.toml
--release` on the same database, from the commit with the pending list emptied (ebea8c0), gave SIGNOFF PASS with 29
checks passed under the release bars, and `make handoff` built its hand-off views.

Release 1.0 is commit fbce083 (run release-1, runs/release_1.rst). It has the same placement and routes as release
1.1, with the threshold swaps of an ECO stage without the clock step, and misses the port window at 32.4 ps.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (SS, 0.63 V, 100 C, 5% OCV), `func`, extracted | 1.017 ns | +1.3 ps worst setup slack at SS, +108.7 ps at TT, +164.5 ps at FF | rel-11-eco2, sign-off |
| Hold, both modes, extracted | met | +3.1 ps at FF, +9.7 ps at TT, +13.1 ps at SS | rel-11-eco2, sign-off |
| Throughput, group_cycles x lanes | at most 800 | 180 x 4 = 720 | rel-11-eco2, sign-off bench (test=workload) |
| Latency of an uncontended request | at most 300 cycles | 281 cycles, the groups of one parity (the workload's mixed groups 266 to 278; every uncontended group 266 to 281, specification, Cycle budget) | rel-11-eco2, sign-off bench (test=workload) |
| Gram build | (9,216 cycles planned) | 9,236 cycles | rel-11-eco2, sign-off bench |
| Cells | 124,800 at synthesis (first estimate 48,000), synthesis at most 144,000 | 125,784 synthesized; 127,748 standard cells placed after routing | rel-11-eco2, sign-off |
| Starting utilization of the L | 54% | 54.9% (scripts/check_floorplan) | rel-11 |
| SLVT share | at most 35% | 19.9% | scripts/slvt_share on rel-11-eco2 |
| Port registers around the mean clock arrival | within 30 ps | 14.6 ps before and 13.6 ps after the mean at SS, 13.7 ps before and 1.0 ps after at FF, in the clock report on the extracted design; 34.1 ps in sign-off's port skew (limit 50.85 ps), set by a scan chain's last flop, which the clock report leaves out | rel-11-eco2 |
| Clock skew and insertion of `clk` at SS | (reported) | 105.2 ps and 331.7 ps in sign-off (clock report: 108.8 ps and 354.8 ps) | rel-11-eco2, sign-off |
| Clock slew at TT | at most 60 ps | 43.3 ps at the worst of 13,218 pins | rel-11-eco2, sign-off |
| Signal slew and capacitance | Liberty limits | met at SS, TT and FF (worst slew 287.5 ps against 320 ps, worst load 13.5 fF against 23.04 fF) | rel-11-eco2, sign-off |
| Exceptions reaching the lane accumulators | none | none | scripts/accumulator_exceptions on rel-11-eco2 |
| Scan shift through all 8 chains | passes | passes on the routed netlist, 0 mismatches | tests/scan on rel-11-eco2 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 19 | rel-11-eco2, sign-off |
| Coverage (lines / branches) | 90% / 90% | 99.2% / 97.2% | rel-11-eco2, sign-off |
| Static IR drop per rail | 2% | 1.17% on VDD, 1.15% on VSS (8.2 mV; workload activity and the macro powers of the limits, 90.0 mW) | rel-11-eco2, sign-off |
| DRC, LVS, routing | clean | DRC clean in the judged rules on the deck's 111 sampled windows of 551, LVS clean, no open, short or rule violation; the antenna check is not applicable (the kit has no antenna rules) | rel-11-eco2, sign-off |
| Final netlist against the RTL | equal | every register, output and macro input proved, except 14 of 42,467 compare points matched over 20,000 random cycles; compared with `scan_en` and `test_mode` at 0, so the eight `scan_out` pins are not compared | rel-11-eco2, sign-off |
| `make signoff` from a clean checkout | one six-hour session, under 44 GB | 4 h 38.5 min, 42.4 GB (release-2 of release 1.1: 3 h 11.1 min) | rel-11 |

The planned size is 124,800 cells at synthesis, corrected from the first estimate of 48,000, and sign-off holds the
synthesized netlist to 144,000 (1.5 times the locked `cells` setting of 96,000). The rate unit alone is about
34,000 cells (eight entry squarers and three shared 16 x 44 multipliers, all in carry-save form), each lane
about 11,000 and the Gram build about 12,000. No function was padded or cut. Synthesis at three lanes gives 109,087
cells and at two 92,218 (runs/lanes.rst). A group would then take 260 lane cycles against 267 or 340 against 400, and
an uncontended one-parity request 360 or 439 cycles against the limit of 300 (the bench at those lane counts, run
lane-bench), so the block keeps four lanes.
Only four lanes were taken through the flow beyond synthesis.

The design is flat, so there is no hierarchy to time flat: the sign-off run's timing is the block's whole timing.

## Listed misses and weaknesses

- The signed-off layout of the present RTL (rel-11 with the ECO stage of 2c25e67) closes setup with +1.3 ps at SS
  and hold with +3.1 ps at FF. Its detailed routing left one violation, which the ECO stage's reroute step mended.
- The flow's dont-use list (`*x1p*_ASAP7*`, `*xp*_ASAP7*`, as the platform's) does not reach every step. In rel-11's
  final database 363 port buffers are `HB3xp67_ASAP7_75t_L`, because `flow/place_regions.tcl` calls `buffer_ports`
  in the hook before the placement stage's `set_dont_use` (392 at global placement). Four `NAND2x1p5` cells come
  from the synthesized netlist (three already at the floorplan), and two repair buffers are `HB3xp67_ASAP7_75t_SL`.
  In the tree stage four buffers went to `HB3xp67_ASAP7_75t_SL` and its setup repair ended at -176.3 ps. The
  global-route stage's design repair mended those four, and the step that chose them was not found. Sign-off passes
  with these cells. The stage of detailed placement sets no dont-use list either, and its repair resized two more
  cells into barred ones. A placement trial with the list set ahead of `buffer_ports` gave no barred port buffer
  (run du-1, runs/dont_use_1.rst). The fix changes placement, so it waits for a new layout run.
- σ² keeps 8 fraction bits in units of the group (specification, Parameters), so at POWER below 0x0100 with a small
  σ² it is rounded coarsely: on Gaussian pools at POWER 0x0001 and 30 dB a layer, unflagged rates were up to
  0.09 b/s/Hz (23 units of Q4.8) from the floating-point series, against at most 0.003 b/s/Hz at POWER 0x0100 and
  above (a probe of the model, not a committed test; the model test covers POWER 0x0100, 0x4000 and 0xFFFF). More
  fraction bits would change results where the old clamp did not act, which were to stay bit for bit.
- The run `status_build_end` of the interface checks meets a STATUS read in the build's done cycle on only 1 of the
  60 build ends that it sweeps, and `power_up` reaches the parameter set's power-up case only as a reset of both
  domains with a committed set, since Verilator starts every register at 0 and the design's power-up state cannot be
  set from the bench. The sign-off runs them at four lanes. A copy with LANES = 2, built with Verilator outside the
  sign-off, passed all five runs (BENCH PASS each); three lanes were not run.
- A `presetn` pulse alone stops new requests until the defaults have arrived, because the `clk` side drops its set
  while it sees the `pclk` logic in reset (interface specification, Resets).
- The routed extraction reads worse than the global-route stage: +7.5 to -75.9 ps in rel-9, -18.5 to -87.0 ps in
  rel-10 and -0.8 to -38.7 ps in rel-11, so the global-route stage's 30 ps margin does not cover every path, and the
  ECO stage's threshold and clock swaps close the rest.
- An ECO that adds cells cannot be routed on this machine: a detailed route of the whole block in ECO mode ran out
  of the 47 GB (run eco-1), and the detailed router routes the whole block again even when one net has lost its
  wires (run eco-5). The ECO stage therefore reroutes only nets that the base routing left with violations, each in
  a scratch copy where the other nets are fixed metal (`flow/eco_reroute.py`), and otherwise swaps thresholds.
  Fixes that need cells are made in the flow before routing. The scratch routing treats the other nets' shapes as
  obstructions, so the detailed router's own check there sees them as blockages rather than as wires of other
  nets; sign-off's routing and DRC checks judge the result.
- The model test that every flag occurs fails for OVF and is kept as an expected failure: since the group shift
  of review R19, no case raises OVF, which remains a guard on the rounding of W and Z.
- Review finding R18 (one exponent for D^-1 and Z costs strong users precision when a weak user sets it) stays
  open, because the requirements fix one exponent per matrix.
- `make ci` misses the aim of 20 minutes on the CI service: it took 26.1 minutes there for the landing of commit
  59b0110 and 21.7 minutes for the landing of release-1's records. It took 13.4 minutes on an earlier machine (run
  ci-3, `.ci/run` from a fresh checkout with an empty HOME) and 22.5 on the one before (ci-2); runs/ci_time.rst.
  Synthesis, which is the release flow's and single-threaded, is about half of it (11.4 minutes in release-6).
- `make signoff` took 3 hours 11 minutes in release-2 and 2 hours 50 minutes in release-4, on the machine of
  that time, 6 hours 8.5 minutes on the one before (release-1), and about 7 hours 15 minutes on the machine of
  release-6, which was continued across two sessions. On the present machine it took 3 hours 20 minutes from an
  empty build folder (rel-9: synthesis 4.9, placement 22.2, tree 17.3, global route 46.6 and detailed routing
  56.9 minutes; runs/rel_9.rst), 4 hours 45 minutes in rel-10, whose global-route stage took 99.5 minutes
  with a 30 ps setup margin and detailed routing 82.0 minutes (runs/rel_10.rst), and 4 hours 38.5 minutes in
  rel-11 (global route 67.1 and detailed routing 103.3 minutes; runs/rel_11.rst).
- The kit's ICG Liberty drops the rising CLK to GCLK arc in OpenSTA while the test enable is 1, so in `shift` the
  registers behind the clock gates are untimed wherever the stock SEQ libraries are read. The hand-off now reads
  corrected copies and matches the sign-off (+13.1 and +3.1 ps of hold at SS and FF on release 1.2's database), but
  the flow's own shift reports (the worst-endpoint lists) still read the stock files and were not checked for it.
- The sign-off's DRC ran its deck on 111 of the die's 551 windows (the command's sample), and its RTL
  comparison left 14 of 42,467 compare points to 20,000 random cycles rather than a proof (release 1.2).
- The tree stage balances the builder's tree leaf by leaf and walks the scan chains again in leaf order
  (runs/cts_2.rst), and the trunk is still the builder's, not one planned from the floorplan. The tree stage
  alone leaves the stream input's port registers at the notch outside the plan's 30 ps window once routed
  (32.4 ps in release-1), because it balances them to its placement estimate and their routed clock wires are
  slower. Three attempts in the tree stage did not close it (cts-2, cts-3, cts-4; runs/cts_4.rst). The window is
  met by the ECO stage's clock step, which swaps the seven leaf buffers there and one above them to SLVT on the
  extracted parasitics (23.3 ps in release-2). In rel-11 the routed tree met the window before that step
  (+13.8 ps at SS), and the step swapped nothing. A tree that never needs the step would need a clock-wire
  estimate that matches the extraction at the notch.
- Mutants 3 and 27 of the full draw and 104 of the control draw survive. Each changes a state that no legal
  input reaches or that no port shows (seven groups in flight where four slots allow four, the alpha overflow
  test, which needs lambda z of 16 where it stays below 16/7, and an OR of diagonals that is read before the
  changed value can reach it), as tests/cases/README.rst argues, section Sign-off mutants. For 3 the testbench
  fails any run with more than four groups in flight, for 27 a model test checks the two bounds, and for 104 the
  checks of tb/gram_build_checks.sv, bound into the Gram build in the sign-off's extra bench, hold the argument in
  every bench run and stop every run of a copy with the mutant's change. The mutant draw itself simulates the
  flattened design, in which that bind finds no Gram build, so 104 still survives there. Mutants 15, 93, 105 and
  106 are now caught by new checks of the testbench.
- The global-route stage keeps no hold margin, because its hold repair with the 15 ps margin placed one
  buffer per detailed placement of the whole block (six in 45 minutes, run route-3). Hold at FF is then met by
  the ECO stage's threshold swaps: on route-3's routed database its hold step took the worst endpoint from -1.9 to
  +1.1 ps in the ECO's own timing, which reads about 4 ps worse than sign-off. A first hold step that read paths
  through the timer's path objects stopped the timer and is replaced.
- Release-4 misses sign-off on three counts, traced on a rerun of its stages up to the tree (run pc-1,
  runs/port_clock_1.rst): the three slew misses are the loads of a constant bit of `result_data` whose tie cell
  was fenced into the rate region, 260 um away; the port registers of the response queue and the notch arrive up
  to 42.0 ps before the mean at SS on the global routes (45.4 ps in release-4's extraction), which the tree stage's
  placement estimate does not show; the 15 hold misses at FF are input paths from `ch_tdata` that had no cell left
  for the ECO stage to slow; the setup miss (-6.3 ps) is the request's valid, fanned out to about 100 loads, into
  the reciprocal's start logic across the block. The flow now places tie cells with their loads, delays early port
  registers and buffers input hold paths under 10 ps at global route, and repeats the setup repair there. These
  steps are not yet through a sign-off: release-5 (c75bcbe) stopped in its global-route stage, where buffers made
  in the database left the parasitics inconsistent for the hold repair (EST-0104); the steps now place their
  buffers by `insert_buffer` at 30 ps a delay stage, which ran through on release-5's tree database (trial pc-2:
  port window -15.0 to +24.3 ps at SS on the global routes; runs/port_clock_1.rst). In release-6 these steps ran
  through the global-route stage (from b4d264f, after the input hold step's `insert_buffer` stopped behind the slew
  step's swaps in 59b0110): port window -12.6 to +15.2 ps at SS, 14 input hold buffers, one slew miss left
  (`param_sync.set_lambda[21]`, 331.9 ps), and setup -5.3 ps after two further passes. Routed and signed off, release-6 passed hold and the port window but
  missed setup by 7.2 ps (the global-route stage's incremental routes read 66 ps better than the routed extraction)
  and kept the slew miss at 0.360 ns (runs/release_6.rst).
  Release-4's wire (812,880 um), power (34.9 mW outside the macros) and SLVT share (18.2%) are above the targets of
  650,000 um, 31.2 mW and 15.8% (runs/release_4.rst).
- Release 1.1's placement spreads the rate unit over three areas and puts lanes 0 to 2 away from their working
  banks (runs/placed_units.png). The flow on main places each unit in its region of the floorplan, with every
  unit of over 1,000 cells 93.0 to 100% inside it after detailed placement (trial p10 of the present floorplan;
  release-3's placement had the reciprocal unit at 86.8%, and the Gram store has since moved, runs/release_3.rst),
  but it is not signed off. Against the free placement the regions cost 11% of wire at placement and at global routing
  (1,033,117 against 922,827 um of global routes in release-3), and the global-route stage of release-3 ended at
  +0.8 ps of setup and -1.5 ps of hold against release-2's +13.7 and +0.1 ps, with 268 hold buffers where release-2
  needed none. The trial p10 of the present floorplan ended that stage at -27.3 ps and -0.6 ps, a setup loss
  against release-3 that was not traced (runs/release_3.rst).
- Detailed routing of route-4 and of release-3 stopped with DRT-0255 at the pins of the working banks and the
  upper Gram store. The first explanation, pin edges off the M5 tracks in x, was wrong; the macros that failed
  have their pins 12 or 18 nm off the M4 tracks in y. The floorplan now puts every macro pin on a track and
  `scripts/check_floorplan` fails a macro whose pins are not, but the flow has not yet been routed from a clean
  checkout with it. On a copy of release-3's global-routed database with the banks and the upper Gram store moved
  onto the tracks, detailed routing finished clean in 54.4 minutes (828,814 um of wire), at a peak of 43.1 GB,
  within 1 GB of the 44 GB bound (runs/release_3.rst).
- The trunk of the clock tree is still the builder's: the early leaves near the root are still brought to the mean
  by delay buffers (374 in release-3). The tree stage no longer hangs branches on the clock gates, which took its
  skew at SS from 155.6 ps (route-4) to 68.7 ps (release-3), and sizes the leaf buffers to their load
  (runs/cts_5.rst).
- The power target of 31.2 mW outside the macros (release-2: 34.7 mW) is not reached by any measured step. The
  threshold recovery stage, a trial outside `make signoff`, saved 0.47 mW at the workload on release-2's database
  and took its SLVT share from 15.8% to 4.1% with setup and hold unchanged (runs/recover_1.rst); the registers
  and the clock, 21.3 mW, are untouched by it. The leaf sizing of the tree stage has not yet been through a
  sign-off power run. The wire target of 650,000 um cannot be met by the region placement, whose global routes
  are already 1,033,117 um.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was used), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 12 or later,
and Python 3 with NumPy. `.ci/run` installs Icarus Verilog and NumPy from the distribution and `pytest` and
`docutils` with pip. Only SIGNOFF PASS from `signoff run signoff/kellswater_gre.toml` signs the block off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state reset simulation and `signoff run --only lock,design,bench,coverage,mutants` in the background, beside the flow through global placement with its checks, `signoff run --early` and `scripts/check_floorplan` on the legalized database. CI's flow (variant `ci`) places for legality alone, without timing-driven placement or repair |
| `make signoff` | the flow from a clean checkout to GDS in `build/flow`, the threshold-swap ECO stage (`make eco`, variant `eco`), then `signoff run signoff/kellswater_gre.toml` whole with `--record` on its result, and beside it the project's own checks: the scan shift simulation of the routed netlist, the four-state reset simulation, the SLVT share, the floorplan, utilization and scan targets, the clock report on the extracted design and the exception list at the lane accumulators |
| `make place`, `make cts`, `make route`, `make finish` | the flow up to a stage |
| `make eco`, `make do-eco` | the ECO stage on the routed database: `flow/eco_reroute.py` reroutes the nets that the base variant's routing report names, in a scratch copy that holds every other net's shapes as obstructions, and copies their new wires back; `flow/eco.tcl` chooses threshold swaps for the clock buffers ahead of late port registers, hold, setup and slew, `flow/eco_skew.tcl` takes the leaf clock buffers of registers still below 0 ps of setup to a slower flavor where hold and the port window allow, `flow/eco_apply.tcl` applies them to a copy and fails on any other change, then the flow's final report and GDS in the variant `eco` (`do-eco` without rebuilding the stages before it) |
| `make recover-trial` | after `make signoff`, the power recovery by threshold (`flow/recover_threshold.tcl`, a trial stage outside `make signoff`) on the ECO stage's database in the variant `recover`, applied by `flow/eco_apply.tcl` (runs/recover_1.rst) |
| `make eco-reroute-bad-copy` | after `make signoff`, the bad-input run of the reroute step's copy check (`scripts/eco_reroute_bad_copy.py`): on a copy of the ECO stage's input in the variant `eco_bad_copy`, with every copied point moved 1 nm, `flow/eco_reroute.py` must stop with FLW-1146 (runs/project_checks.rst) |
| `make handoff` | after `make signoff`, the hand-off views of the final ECO database in `build/handoff` (GDS, LEF, Liberty at SS and FF, netlists with and without physical cells, SPEF, SDC of both modes), each read back by the tool that uses it; doc/integration.rst describes them |
| `scripts/port_arc_table PORT_ARCS SIGNOFF_DIR` | the port arcs of the hand-off Liberty models against the sign-off's port timing, as the table of doc/integration.rst (`make handoff` writes it to build/handoff/port_arcs.rst) |
| `make pin-table` | regenerates the pin tables of doc/integration.rst (doc/integration_pins.rst) from the final database |
| `make check-floorplan`, `make region-share`, `make slvt-share`, `make accumulator-exceptions` | the project's own checks on the placed database (the floorplan check also holds every macro pin on its layer's tracks) |
| `make worst-endpoints`, `make placed-units` | the 20 worst setup endpoints at SS and hold endpoints at FF of the final database in both modes, grouped by unit pair, and a picture of the placed database coloured by unit |
| `scripts/stage_times LOG_DIR...` | elapsed time and peak memory of every flow step from its log |
| `scripts/lane_synthesis LANES` | synthesis of a copy of the RTL at another lane count, in its own build folder |
| `tests/scan/run.sh NETLIST CHAINS` | the scan shift simulation through every chain |
| `python3 model/gen_cases.py` | regenerates tests/cases from the bit-exact model |

`build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the interface checks and the Gram build checks that run beside it, and the macros' simulation models |
| model/ | the bit-exact model, the floating-point reference and the case generator |
| tests/ | generated test cases, the four-state reset simulation and the scan shift simulation |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | ORFS configuration and the floorplan, macro, pin, power-grid, scan, clock-tree, routing and report scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface specification, design review and integration notes |
| runs/ | the run table, the sign-off figures and a record of each run that decided something |
