# second setup repair on the rerouted nets
# The stage's setup repair judges each change on the parasitics of the global routes as they were when it
# began. In placement trial p10 its last iteration read -8.0 ps, and the same repair's closing report, with
# the changed nets routed again, read -26.4 ps at 23 endpoints in lane 1's partial products, so the stage
# ended at -27.3 ps. A second pass starts from the rerouted parasitics; hold is then mended again without
# margin, as in the first pass.
estimate_parasitics -global_routing
set ::grt_setup_first [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$::grt_setup_first < 0.0} {
  repair_timing_helper -setup
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_setup.rpt
  estimate_parasitics -global_routing
  set ::grt_setup_second [sta::time_sta_ui [sta::worst_slack_cmd max]]
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_hold.rpt
  estimate_parasitics -global_routing
  utl::info FLW 962 [format "second setup repair: setup %.1f ps before, %.1f ps after, %.1f ps after its hold repair" \
    $::grt_setup_first $::grt_setup_second [sta::time_sta_ui [sta::worst_slack_cmd max]]]
} else {
  utl::info FLW 962 [format "second setup repair skipped: setup %.1f ps" $::grt_setup_first]
}

# design rules again after the timing repair
# The setup repair swaps thresholds and sizes after repair_design has run, and left 120 pins in the
# reciprocal unit above the 320 ps slew limit of the Liberty (runs/route_1.rst). repair_design passes
# these nets, so the driver of each net with a slew miss is given the next drive of its cell.
estimate_parasitics -global_routing
set db [ord::get_db]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]

set drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lappend drivers [[sta::sta_to_db_pin $pin] getInst]
  }
}

set swapped 0
foreach inst [lsort -unique $drivers] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive suffix flavor]} continue
  foreach larger {2 3 4 5 6 8} {
    if {$larger <= $drive} continue
    set next [$db findMaster "${base}x${larger}${suffix}_ASAP7_75t_$flavor"]
    if {$next ne "NULL"} {
      $inst swapMaster $next
      incr swapped
      break
    }
  }
}
utl::info FLW 961 "gave [llength [lsort -unique $drivers]] drivers of nets with a slew miss the next drive, $swapped swapped"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_design_rules.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
