# scan chains in leaf order
# The chains are stitched in rows before the tree exists, so that neighbours in a chain sit on different
# leaves, and the repair after the tree mends every shift path whose capture leaf arrives after its launch
# leaf (run route-2: 5,514 of 7,223 hold buffers ended on a scan input). Each clk chain keeps its flops
# and its last flop, and is walked again leaf by leaf: within a leaf by nearest neighbour, and from leaf
# to leaf to the nearest one that does not arrive later. Needs propagated clocks and parasitics.

proc reorder_scan_chains {block chains_file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $chains_file]
  set header [gets $channel]
  while {[gets $channel line] >= 0} {
    lassign [split $line " "] chain order name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 991 "scan flop $name of chain $chain not found"
    }
    lappend chain_flops($chain) $inst
    set chain_clock($chain) $clock
  }
  close $channel

  set report [open $chains_file w]
  puts $report $header
  foreach chain [lsort -integer [array names chain_flops]] {
    set flops $chain_flops($chain)
    if {$chain_clock($chain) ne "clk"} {
      set order 0
      foreach inst $flops {
        puts $report "$chain $order [$inst getName] $chain_clock($chain)"
        incr order
      }
      continue
    }

    # leaves of the chain, with their arrival and centre
    set last [lindex $flops end]
    set body [lrange $flops 0 end-1]
    set first_leaf [[[lindex $body 0] findITerm CLK] getNet]
    array unset members
    array unset centre
    foreach inst $body {
      lappend members([[[$inst findITerm CLK] getNet] getName]) $inst
    }
    set before_transitions 0
    set before_length 0.0
    set previous ""
    foreach inst $flops {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      if {$previous ne ""} {
        lassign [[$previous findITerm CLK] getAvgXY] found previous_x previous_y
        set before_length [expr {$before_length + (abs($x - $previous_x) + abs($y - $previous_y)) / double($dbu)}]
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          incr before_transitions
        }
      }
      set previous $inst
    }
    foreach leaf [array names members] {
      set sum_x 0
      set sum_y 0
      foreach inst $members($leaf) {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $members($leaf)]
      set pin [sta::find_pin "[[lindex $members($leaf) 0] getName]/CLK"]
      set centre($leaf) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [get_property $pin arrival_max_rise]]
    }

    # leaf walk
    set current [$first_leaf getName]
    set remaining [lsearch -all -inline -not -exact [array names members] $current]
    set walk [list $current]
    while {[llength $remaining] > 0} {
      lassign $centre($current) current_x current_y current_arrival
      set nearest inf
      foreach leaf $remaining {
        lassign $centre($leaf) x y
        set distance [expr {abs($x - $current_x) + abs($y - $current_y)}]
        set nearest [expr {min($nearest, $distance)}]
      }
      set reach [expr {max(1.5 * $nearest, $nearest + 10 * $dbu)}]
      set best ""
      set best_key inf
      foreach leaf $remaining {
        lassign $centre($leaf) x y arrival
        set distance [expr {abs($x - $current_x) + abs($y - $current_y)}]
        if {$distance > $reach} continue
        # a later capture leaf costs hold buffers, so it ranks behind every leaf that is not later
        set key $distance
        if {$arrival > $current_arrival + 5.0} {
          set key [expr {$distance + 1e9 + ($arrival - $current_arrival) * 1e6}]
        }
        if {$key < $best_key} {
          set best $leaf
          set best_key $key
        }
      }
      lappend walk $best
      set remaining [lsearch -all -inline -not -exact $remaining $best]
      set current $best
    }

    # flops within each leaf by nearest neighbour, from the end of the walk so far
    set ordered {}
    lassign [[[lindex $body 0] findITerm CLK] getAvgXY] found here_x here_y
    foreach leaf $walk {
      set left $members($leaf)
      while {[llength $left] > 0} {
        set best ""
        set best_distance inf
        foreach inst $left {
          lassign [[$inst findITerm CLK] getAvgXY] found x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
          }
        }
        lappend ordered $best
        set left [lsearch -all -inline -not -exact $left $best]
        lassign [[$best findITerm CLK] getAvgXY] found here_x here_y
      }
    }
    lappend ordered $last
    if {[llength $ordered] != [llength $flops]} {
      utl::error FLW 992 "chain $chain: [llength $ordered] flops after the walk, [llength $flops] before"
    }

    # stitch again: each SI onto the QN net of the flop before it, the first onto the chain's input
    set input_net [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    set previous_net $input_net
    set order 0
    set after_transitions 0
    set later 0
    set after_length 0.0
    set previous ""
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      puts $report "$chain $order [$inst getName] clk"
      incr order
      if {$previous ne ""} {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lassign [[$previous findITerm CLK] getAvgXY] found previous_x previous_y
        set after_length [expr {$after_length + (abs($x - $previous_x) + abs($y - $previous_y)) / double($dbu)}]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set previous_leaf [[[$previous findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} {
          incr after_transitions
          if {[info exists centre($leaf)] && [info exists centre($previous_leaf)] &&
              [lindex $centre($leaf) 2] > [lindex $centre($previous_leaf) 2] + 5.0} {
            incr later
          }
        }
      }
      set previous $inst
    }
    utl::info FLW 993 [format "chain %d: %d leaves, leaf changes %d before and %d after (%d to a later leaf), %.0f um between flops before and %.0f after" \
      $chain [llength $walk] $before_transitions $after_transitions $later $before_length $after_length]
  }
  close $report
}
