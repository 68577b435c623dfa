# repair margins for this stage
# Setup came out 13 ps worse after detailed routing than at global route in run route-1, and 71 pins
# went above the slew limit once the wires were extracted, so the repairs after the tree and after
# global routing keep a margin for both. Placement keeps the configuration's margins.
# In run route-3 the slew at the loads of the high-fanout nets read 8 to 40% higher on the extracted
# wires than on the global routes (gram_build/net13957, 93 loads: 268 ps on the global routes, 333 ps
# extracted at FF against the 320 ps limit; g_lane[3].lane/net16785: 206 and 289 ps), and one net's
# capacitance went from under its 10% margin to 0.4% over the limit (work_banks.g_bank[0].write_mask[0],
# 23.13 fF against 23.04). The ECO stage cannot mend either, since it changes no wire, so the last
# repair before routing keeps margins of 30% on slew and 25% on capacitance.
# Setup on the extracted routes of run rel-9 read 10.9 ps below the global routes' at the median of the 228
# endpoints that were among the 400 worst in both, 28.5 ps below at the tenth percentile and up to 115 ps
# below on the broadcast of series/issue_pass into the lanes' operand registers, and the routed block
# started its ECO stage at -75.9 ps where this stage had closed at +7.5 ps. The setup margin is therefore
# 30 ps, and the ECO stage's threshold swaps cover the few paths beyond it.
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25

# The hold repair of this stage inserted one buffer at a time, each followed by a detailed placement of
# the whole block, and had placed six in 45 minutes when run route-3 was stopped (hold was +0.08 ps at the
# worst endpoint, 188 endpoints under the 15 ps margin). Hold margin is kept by the tree stage's repair,
# and this stage mends only real misses.
set ::env(HOLD_SLACK_MARGIN) 0

# routing resources
# In run route-1 global routing used 46.5% of M2 and 36.1% of M3 but 10.3% of M5 and 0.8% of M7, and the
# first detailed-routing pass left 39,261 violations, most of them on M2, which took 9 iterations and
# 130 minutes to clear. Larger reductions on the lower layers move global routes up. They are set here
# rather than at the floorplan, so that the placer's routability estimate is not changed.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
