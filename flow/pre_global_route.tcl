# repair margins for this stage
# Setup came out 13 ps worse after detailed routing than at global route in run route-1, and 71 pins
# went above the slew limit once the wires were extracted, so the repairs after the tree and after
# global routing keep a margin for both. Placement keeps the configuration's margins.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10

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
