# insertion delay, skew and port-register spread on the routed design, with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(PROJECT_DIR)/flow/report_clock.tcl
set misses [report_clock_tree $::env(REPORTS_DIR)/6_clock_tree.rpt]
if {$misses == 0} {
  puts "clock report: PASS"
} else {
  puts "clock report: FAIL, $misses port-register windows missed"
}
