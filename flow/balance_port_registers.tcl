# port registers onto leaves near the mean arrival
# The port budgets count from the mean clock arrival, so a port register on a late or early leaf
# loses that skew from its budget. Each port register of clk whose late arrival lies more than 15 ps
# from the mean is moved to the leaf net, of the same ungated tree and with its driver within 25 um,
# whose sinks arrive closest to the mean, at most four a leaf. Needs report_clock.tcl and propagated clocks.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tolerance 15.0
set reach [expr {25 * $dbu}]

proc pin_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise]}]
}

set sinks [clock_sinks clk]
lassign [arrival_statistics $sinks arrival_max_rise] low mean high

# candidate leaves: nets whose loads are register clock pins, with the arrival of their first sink
set leaf_arrival [dict create]
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $leaf_arrival $name]} {
    dict set leaf_arrival $name [pin_arrival $pin]
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set added [dict create]
set moved 0
foreach pin [port_register_pins clk] {
  set arrival [pin_arrival $pin]
  if {abs($arrival - $mean) <= $tolerance} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} continue
  lassign [$iterm getAvgXY] found x y
  set current [$iterm getNet]
  set best NULL
  set best_error [expr {abs($arrival - $mean)}]
  dict for {name leaf_time} $leaf_arrival {
    set error [expr {abs($leaf_time - $mean)}]
    if {$error >= $best_error} continue
    set net [$block findNet $name]
    if {$net eq $current} continue
    if {[dict exists $added $name] && [dict get $added $name] >= 4} continue
    # only leaves of the ungated register tree, as port registers must stay ungated
    if {![string match "*clk_regs" $name]} continue
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    set best $net
    set best_error $error
  }
  if {$best eq "NULL"} {
    utl::warn FLW 951 "[get_full_name $pin] arrives [format %.1f [expr {$arrival - $mean}]] ps from the mean and has no better leaf within reach"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr added [$best getName]
  incr moved
}
utl::info FLW 952 "moved $moved port registers of clk to leaves nearer the mean arrival of [format %.1f $mean] ps"
