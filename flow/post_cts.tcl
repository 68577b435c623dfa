# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again with propagated clocks before the timing repair that the flow skipped.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
