# Insertion delay and skew of each clock at its register and macro clock pins, and the spread of the
# registers on port paths around the mean arrival, which is what the port budgets count from.
# Late arrivals stand for the slow corner and early ones for the fast corner, with every corner loaded.
# The window is the smaller of 5% of the period and 30 ps. Returns the number of windows missed.

proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin [get_pins -quiet -hierarchical {*/clk */wclk */rclk}] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc port_register_pins {clock} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode|rst_n|presetn|scan_in.*)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_out} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set instances {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    lappend instances [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend instances [get_full_name [get_cells -of_objects $pin]]
  }
  set pins {}
  foreach pin [clock_sinks $clock] {
    if {[lsearch -exact -sorted [lsort -unique $instances] [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_statistics {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [expr {[get_property $pin $property]}]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc report_clock_tree {file} {
  set report [open $file w]
  set misses 0
  puts $report [format "%-6s %-6s %6s %8s %8s %8s %8s %6s %8s %8s %8s %6s" \
    clock corner sinks min_ps mean_ps max_ps skew_ps ports port_lo port_hi window status]
  foreach clock {clk pclk} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {min(0.05 * $period, 30.0)}]
    set sinks [clock_sinks $clock]
    set ports [port_register_pins $clock]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      lassign [arrival_statistics $sinks $property] low mean high
      if {[llength $ports] > 0} {
        lassign [arrival_statistics $ports $property] port_low port_mean port_high
        set below [expr {$mean - $port_low}]
        set above [expr {$port_high - $mean}]
      } else {
        set below 0.0
        set above 0.0
      }
      set status PASS
      if {$below > $window || $above > $window} {
        set status FAIL
        incr misses
      }
      puts $report [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %6s" \
        $clock $corner [llength $sinks] $low $mean $high [expr {$high - $low}] \
        [llength $ports] [expr {-$below}] $above $window $status]
    }
  }
  close $report
  set text [read [set channel [open $file]]]
  close $channel
  puts $text
  return $misses
}
