# early port registers, on the global routes
# The tree stage balances the clock on the placement's wire estimate. In run release-4 it left the port
# registers of clk from -19.1 to +7.6 ps around the mean arrival at SS (4_clock_tree_leaves.rpt), and the
# routed and extracted tree put them from -45.4 to +24.0 ps: outside the plan's 30 ps window on the early
# side, which the ECO stage's clock step (late registers only, by threshold swaps) cannot reach. Here the
# clock nets have their global routes, and each group of port registers on one leaf net whose earliest arrival
# at SS lies more than the tolerance before the mean of all sinks gets a chain of buffers of its own ahead
# of its clock pins, one stage for each 20 ps of the gap at the group's mean (at least one). The late side is left to the ECO stage.
# Needs report_clock.tcl and propagated clocks.

proc delay_early_port_registers {clock tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage_delay 20.0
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
    # made in the database, as the tree stage's delay buffers are: insert_buffer stopped (SIGFPE in the
    # detailed placer's legalCellPos) in a session where no detailed placement had run yet
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set feed [[lindex $iterms 0] getNet]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      incr buffers
      set buffer [odb::dbInst_create $block $master port_clock_delay_$buffers]
      set net [odb::dbNet_create $block port_clock_delay_net_$buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      set feed $net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $feed
    }
    incr registers [llength $pins]
    utl::info FLW 977 [format "%d port registers on %s, %.1f ps before the mean at SS: %d delay buffers" \
      [llength $pins] $net_name $early $stages]
  }
  utl::info FLW 978 "$buffers delay buffers ahead of $registers early port registers of $clock"
  return $buffers
}
