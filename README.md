# Kellswater-GRE

Kellswater-GRE is the regularized-MMSE group rate evaluator of a 64-antenna 5G massive-MIMO baseband SoC.
The MAC scheduler asks it which eight users of a 32-user pool to co-schedule on a subband, and the block
returns, for each candidate group, the per-layer and sum rates log2(1 + SINR) that a regularized MMSE
detector would reach. It keeps the pool's channel vectors (loaded over a 128-bit AXI4-Stream), builds the
pool's 32x32 Gram matrix on four complex MAC lanes, and evaluates each group with a three-term Neumann
series in place of the inverse. It is delivered as the ASAP7 hard macro `kellswater_gre` at 983.04 MHz, and
the SoC places four of them, one for each 100 MHz carrier.

![placed layout](runs/placed.png)

The picture is the placed database of run `place-fix` (runs/placement.rst, earlier grid pitch): the L outline with the channel
estimator's notch at the northeast, the channel store against the north edge of the northwest arm, the working
banks along the south edge of the elbow and the Gram store in the southeast arm.

## Targets and results

Figures come from the runs named in the last column, made on the RTL of commit 2252bfa (place-fix) or f4ec13b, which has the same logic (place-3). The design is **not
signed off**: it has been placed but not yet given a clock tree or routed, so most sign-off checks have not run,
and each of them stands in signoff/pending.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (SS, 0.63 V, 100 C, 5% OCV) | 1.017 ns | WNS -3.0 ps, TNS -0.010 ns on 8 lane endpoints after detailed placement (placement parasitics, no clock tree) | place-3 (runs/place_3.rst) |
| Throughput, group_cycles x lanes | at most 800 | 180 x 4 = 720 | bench test=workload |
| Latency of an uncontended request | at most 300 cycles | 273 cycles | bench test=workload |
| Gram build | (9,216 cycles planned) | 9,236 cycles | bench test=workload |
| Cells | about 48,000 placed | 118,978 synthesized, 116,566 placed standard cells | place-3 |
| Starting utilization of the L | 54% | 52.5% (outline sized at 53.6% from the first synthesis) | runs/floorplan.rst, place-fix |
| SLVT share | at most 35% | 18.1% | scripts/slvt_share on place-fix |
| Exceptions reaching the lane accumulators | none | none | scripts/accumulator_exceptions |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 24 / 16 (listed miss) | signoff mutants |
| Coverage (lines / branches) | 90% / 90% | 99.3% / 97.0% | signoff coverage |
| Static IR drop per rail | 2% | estimate 1.16% VDD, 1.14% VSS (OpenROAD, slow corner, assumed activity); sign-off not run | place-3 |
| Setup and hold, both modes, both corners, extracted | met | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

The cell count is about 2.4 times the plan's estimate of 48,000 and above the locked ceiling of 96,000, although
within the 1.5 times that ceiling that sign-off holds the synthesized netlist to. The rate unit alone is about
34,000 cells (eight entry squarers and three shared 16 x 44 multipliers, all in carry-save form), each lane
about 11,000 and the Gram build about 12,000. No function was padded or cut. Only four lanes were taken through the flow. At three
lanes a group takes 257 lane cycles against 267 and at two lanes 337 against 400 (simulated, not synthesized), and
the rate unit, the Gram build and the stores, which do not shrink with the lanes, hold about half of the cells. The
remaining mutants are listed in signoff/pending with the reason for each. The last RTL commit after the placed run
rewrote one `always_comb` block of the series for Icarus without changing its logic.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was used), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 12 or later,
and Python 3 with NumPy. `pytest` and `docutils` are installed by `.ci/run`. Only SIGNOFF PASS from `signoff run
signoff/kellswater_gre.toml` signs the block off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make check-floorplan`, `make slvt-share`, `make accumulator-exceptions` | the project's own checks on the placed database |
| `python3 model/gen_cases.py` | regenerates tests/cases from the bit-exact model |

`build/` holds every generated file and is not committed. `make ci` takes about an hour on eight threads, most of
it in synthesis and timing-driven global placement, against an aim of 20 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the macros' simulation models |
| model/ | the bit-exact model, the floating-point reference and the case generator |
| tests/ | generated test cases and the four-state reset simulation |
| constraints/ | SDC by mode (func, shift) |
| flow/ | ORFS configuration and the floorplan, macro, pin, power-grid, scan and placement scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface specification, design review and integration notes |
| runs/ | the run table and a record of each run that decided something |
