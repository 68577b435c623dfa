# routing resources
# In run route-1 global routing used 46.5% of M2 and 36.1% of M3 but 10.3% of M5 and 0.8% of M7, and the
# first detailed-routing pass left 39,261 violations, most of them on M2, which took 9 iterations and
# 130 minutes to clear. Larger reductions on the lower layers move global routes up. They are set here
# rather than at the floorplan, so that the placer's routability estimate is not changed.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
