# timing of one stage's database at both corners, with placement or global-route parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

foreach scene {slow fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1 -fields {slew capacitance fanout}
set misses [find_timing_paths -path_delay min -scenes fast -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
puts "hold endpoints below 0 ps at the fast corner: [llength $misses]"
set misses [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
puts "setup endpoints below 0 ps at the slow corner: [llength $misses]"
report_design_area
