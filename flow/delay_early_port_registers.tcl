# early port registers, on the global routes
# The tree stage balances the clock on the placement's wire estimate. On release-4's stages (run pc-1) it left the port
# registers of clk from -19.1 to +7.6 ps around the mean arrival at SS (4_clock_tree_leaves.rpt), and the
# routed and extracted tree put them from -45.4 to +24.0 ps: outside the plan's 30 ps window on the early
# side, which the ECO stage's clock step (late registers only, by threshold swaps) cannot reach. Here the
# clock nets have their global routes, and each group of port registers on one leaf net whose earliest arrival
# at SS lies more than the tolerance before the mean of all sinks gets a chain of buffers of its own ahead
# of its clock pins, one stage for each 30 ps of the gap at the group's mean (at least one). At 20 ps a stage, the
# figure first used, the late side came to +28.7 ps (run pc-1) and +30.9 ps (run pc-2) on the global routes.
# The buffers are placed by insert_buffer, which keeps the parasitics' state: buffers made in the database
# left the global routes' parasitics inconsistent, and the hold repair that follows stopped (EST-0104, run
# release-5). insert_buffer needs the detailed placer set up by an earlier detailed_placement in the session,
# as the global-route stage's own repairs do before this hook (without one it stopped with SIGFPE, run pc-1).
# The late side is left to the ECO stage.
# Needs report_clock.tcl and propagated clocks.

proc delay_early_port_registers {clock tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage_delay 30.0
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 979 "no BUFx4_ASAP7_75t_L"
  }
  lassign [arrival_statistics [clock_sinks $clock] arrival_max_rise] low mean high
  set groups [dict create]
  foreach pin [port_register_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 976 "port register pin [get_full_name $pin] not found in the database"
    }
    set net [$iterm getNet]
    dict lappend groups [$net getName] [list $pin [get_property $pin arrival_max_rise]]
  }
  set buffers 0
  set registers 0
  dict for {net_name entries} $groups {
    set sum 0.0
    set first inf
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
      set first [expr {min($first, [lindex $entry 1])}]
    }
    if {$mean - $first <= $tolerance} continue
    set early [expr {$mean - $sum / [llength $entries]}]
    set stages [expr {max(1, int(round($early / $stage_delay)))}]
    set pins [lmap entry $entries {lindex $entry 0}]
    # the chain stands at the registers' centroid
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      incr buffers
      set args [list -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name port_clock_delay_$buffers -net_name port_clock_delay_net_$buffers]
      if {[llength $pins] > 1} {
        lappend args -net [get_nets -of_objects [lindex $pins 0]]
      }
      insert_buffer {*}$args
    }
    incr registers [llength $pins]
    utl::info FLW 977 [format "%d port registers on %s, %.1f ps before the mean at SS: %d delay buffers" \
      [llength $pins] $net_name $early $stages]
  }
  utl::info FLW 978 "$buffers delay buffers ahead of $registers early port registers of $clock"
  return $buffers
}
