# Trial of run pc-1 (runs/port_clock_1.rst), not part of the flow: on the tree-stage database of a rerun of
# release-4's flow (commit fd508b3, the same stages as release-4 up to the tree), the clock nets and the signal
# nets are routed globally, the port window is reported on the global routes, and the global-route stage's
# port-register step (flow/delay_early_port_registers.tcl) and input hold step (flow/input_hold_pads.tcl) run
# without the stage's own repairs. Run with the flow's make in the run's build folder:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=3 \
#     run RUN_SCRIPT=flow/trial_port_clock.tcl RUN_LOG_NAME_STEM=trial_port_clock
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_DIR)/flow/pre_global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30 -verbose
source $::env(PROJECT_DIR)/flow/report_clock.tcl
source $::env(PROJECT_DIR)/flow/delay_early_port_registers.tcl
estimate_parasitics -global_routing
report_clock_tree $::env(REPORTS_DIR)/5_clock_tree_global_route.rpt
report_worst_slack -min -digits 1
global_route -start_incremental
if {[delay_early_port_registers clk 15.0] > 0} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_clock_tree $::env(REPORTS_DIR)/5_clock_tree_port_delays.rpt
report_worst_slack -min -digits 1
source $::env(PROJECT_DIR)/flow/input_hold_pads.tcl
utl::info FLW 975 "[pad_hold input 10.0 60.0] buffers ahead of input paths' endpoints for hold"
report_worst_slack -min -digits 1
