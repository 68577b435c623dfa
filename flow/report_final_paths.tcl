# worst setup and hold paths of the routed design at each corner, func mode, extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(FUNC_SDC)

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach scene {slow fast} {
  puts "scene $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
  report_checks -path_delay max -scenes $scene -group_path_count 1 -digits 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes $scene -group_path_count 1 -digits 1 -fields {slew capacitance fanout}
  set misses [find_timing_paths -path_delay max -scenes $scene -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
  puts "setup endpoints below 0 ps at $scene: [llength $misses]"
  set misses [find_timing_paths -path_delay min -scenes $scene -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
  puts "hold endpoints below 0 ps at $scene: [llength $misses]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
