set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set clk_chains 7

# scan ports
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port {scan_in scan_out} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 921 "scan port $port\[$chain\] not found"
    }
    set ${port}_port($chain) $bterm
  }
}

# A clock pin is traced back through buffers, inverters and clock gates to its port. Before the tree
# is built that is the ideal net, at most a gate or a port buffer deep.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[info exists ::scan_clock_cache([$net getName])]} {
      return $::scan_clock_cache([$net getName])
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock
array unset ::scan_clock_cache
set clk_flops {}
set pclk_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_count
  set clock_net [[$inst findITerm CLK] getNet]
  set clock ""
  if {$clock_net ne "NULL"} {
    set clock [clock_source $clock_net]
    set ::scan_clock_cache([$clock_net getName]) $clock
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch -- $clock {
    clk { lappend clk_flops [list $inst $x $y] }
    pclk { lappend pclk_flops [list $inst $x $y] }
    default {
      utl::error FLW 922 "scan flop [$inst getName] traces its clock to neither clk nor pclk"
    }
  }
}
if {[llength $clk_flops] < $clk_chains || [llength $pclk_flops] == 0} {
  utl::error FLW 923 "[llength $clk_flops] clk and [llength $pclk_flops] pclk scan flops are too few for the chains"
}

# An even number of rows, each walked in the opposite direction to the one before, starts and ends
# the chain at the west end, which is nearest the scan ports.
proc serpentine {flops row_height} {
  set sorted [lsort -real -index 2 $flops]
  set height [expr {[lindex $sorted end 2] - [lindex $sorted 0 2]}]
  set rows [expr {2 * max(1, round($height / (2.0 * $row_height)))}]
  set count [llength $sorted]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set strip [lrange $sorted [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
    set strip [lsort -real -index 1 $strip]
    if {$row % 2} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
  }
  return $order
}

# chains 0 to 6 in bands of clk flops from south to north, chain 7 on pclk
set row_height 3.0
set clk_flops [lsort -real -index 2 $clk_flops]
set clk_count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set band [lrange $clk_flops [expr {$chain * $clk_count / $clk_chains}] \
    [expr {($chain + 1) * $clk_count / $clk_chains - 1}]]
  set chain_flops($chain) [serpentine $band $row_height]
  set chain_clock($chain) clk
}
set chain_flops(7) [serpentine $pclk_flops $row_height]
set chain_clock(7) pclk

# No chain may end on the first stage of a synchronizer, because scan_out would then carry a signal
# that can be metastable. Inside a chain that output reaches only the next SI, which scan_en blocks
# in functional mode. The last flop that is not a first stage is moved to the end.
set first_stage {(^|[./])(u_\w+_sync|\w+_reset)[./]stage1\M}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chain_flops($chain)
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp $first_stage [[lindex $flops $last 0] getName]]} break
  }
  if {$last < 0} {
    utl::error FLW 924 "chain $chain holds only synchronizer first stages"
  }
  if {$last < [llength $flops] - 1} {
    utl::info FLW 931 "chain $chain: [[lindex $flops $last 0] getName] moved to the end,\
      after [[lindex $flops end 0] getName]"
  }
  set chain_flops($chain) [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# Port buffers stay in the chain: scan_in may feed one, and scan_out may be driven by one.
proc port_buffer {iterm} {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return $inst
  }
  return NULL
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain order instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [$scan_in_port($chain) getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in_port($chain) connect $previous
  }
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [port_buffer [lindex $loads 0]] ne "NULL"} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      set previous [$output getNet]
    }
  }

  set order 0
  set length 0.0
  set last_x [lindex $chain_flops($chain) 0 1]
  set last_y [lindex $chain_flops($chain) 0 2]
  foreach entry $chain_flops($chain) {
    lassign $entry inst x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 925 "scan flop [$inst getName] has no QN net"
    }
    set stitched([$inst getName]) $chain
    puts $report "$chain $order [$inst getName] $chain_clock($chain)"
    incr order
  }

  # the last flop replaces the tie cell on scan_out, ahead of its port buffer if it has one
  set port_net [$scan_out_port($chain) getNet]
  set buffer NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set buffer [port_buffer $iterm]
      }
    }
  }
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $port_net
    $scan_out_port($chain) disconnect
    $scan_out_port($chain) connect $previous
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set ties {}
    set others 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set last [lindex $chain_flops($chain) end 0]
  utl::info FLW 926 "scan chain $chain: [llength $chain_flops($chain)] flops on $chain_clock($chain),\
    [format %.0f $length] um between flops, ends on [$last getName] ([[$last getMaster] getName])"
}
close $report

# every scan flop on one chain, and every chain on one clock
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![info exists stitched($name)]} {
    utl::error FLW 927 "scan flop $name is on no chain"
  }
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    utl::error FLW 928 "scan flop $name still loops to itself"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach entry $chain_flops($chain) {
    set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
    if {$::scan_clock_cache([$clock_net getName]) ne $chain_clock($chain)} {
      utl::error FLW 929 "chain $chain mixes $chain_clock($chain) with another clock at [[lindex $entry 0] getName]"
    }
  }
}
utl::info FLW 930 "stitched $flop_count scan flops into $chain_count chains"
