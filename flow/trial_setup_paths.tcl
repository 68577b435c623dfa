# Trial, not part of the flow: the worst setup paths and slew misses of a global-route database, read on its
# global routes at SS. Run with the flow's make in the run's build folder:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=8 \
#     run RUN_SCRIPT=flow/trial_setup_paths.tcl RUN_LOG_NAME_STEM=trial_setup_paths
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/pre_global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set report $::env(REPORTS_DIR)/trial_setup_paths.rpt
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 > $report
report_check_types -max_slew -violators >> $report
foreach pin [get_pins -quiet {param_sync.set_lambda\[21\]$_DFFE_PP_/D}] {
  report_checks -through $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 >> $report
}
