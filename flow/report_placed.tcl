# placed timing at the slow corner, derates and uncertainty from the constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach scene {slow fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}

# the worst setup paths, one an endpoint
report_checks -path_delay max -scenes slow -group_path_count 15 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 6 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1

# endpoints that miss by more than five percent of the period
set misses [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 -slack_max -50]
puts "endpoints below -50 ps at the slow corner: [llength $misses]"
set misses [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
puts "endpoints below 0 ps at the slow corner: [llength $misses]"
