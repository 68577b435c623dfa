source $::env(SCRIPTS_DIR)/util.tcl
set handoff $::env(HANDOFF_DIR)
set lef $::env(HANDOFF_LEF)
read_lef $::env(TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster kellswater_gre]
if {$master eq "NULL"} {
  utl::error FLW 1031 "$lef has no macro kellswater_gre"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline of the flow settings
set outline {}
foreach {x y} $::env(DIE_AREA) {
  lappend outline [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set outline_area 0
foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
  set outline_area [expr {$outline_area + $x0 * $y1 - $x1 * $y0}]
}
set outline_area [expr {abs($outline_area) / 2}]

proc inside {x y} {
  set crossings 0
  set on_edge 0
  foreach {x0 y0} $::outline {x1 y1} [concat [lrange $::outline 2 end] [lrange $::outline 0 1]] {
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { set on_edge 1 }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { set on_edge 1 }
    if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} { incr crossings }
  }
  return [expr {$on_edge || $crossings % 2 == 1}]
}

# A rectangle lies in the rectilinear outline when its corners do and no vertex of the outline
# is strictly inside it.
proc in_outline {box} {
  lassign $box x0 y0 x1 y1
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![inside $x $y]} { return 0 }
  }
  foreach {x y} $::outline {
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

proc on_boundary {box} {
  lassign $box x0 y0 x1 y1
  foreach {ax ay} $::outline {bx by} [concat [lrange $::outline 2 end] [lrange $::outline 0 1]] {
    if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
      return 1
    }
    if {$ay == $by && ($y0 == $ay || $y1 == $ay) && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
      return 1
    }
  }
  return 0
}

set failures {}

# size and foreign
set source [open $lef]
set text [read $source]
close $source
set size [format "SIZE %s BY %s ;" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[string first $size $text] < 0 || [$master getWidth] != $width || [$master getHeight] != $height} {
  lappend failures "size is not the bounding box of DIE_AREA ($size)"
}
if {![regexp {FOREIGN kellswater_gre 0 0 ;} $text]} {
  lappend failures "no FOREIGN kellswater_gre 0 0"
}

# obstructions
set covered [dict create]
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  if {![in_outline $box]} {
    lappend failures "OBS on $layer leaves the L: [lmap value $box {expr {double($value) / $dbu}}]"
  }
  dict incr covered $layer [expr {([$obstruction xMax] - [$obstruction xMin]) * ([$obstruction yMax] - [$obstruction yMin])}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer] || [dict get $covered $layer] != $outline_area} {
    lappend failures "OBS on $layer does not cover the L exactly"
  }
}
puts "obstructions by layer (um2): [dict map {layer area} $covered {expr {$area / double($dbu * $dbu)}}]"

# pins
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      lappend layers $layer
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![in_outline $box]} {
        lappend failures "pin $name on $layer leaves the L"
      }
      if {$use ni {POWER GROUND} && ![on_boundary $box]} {
        lappend failures "pin $name on $layer is off the outline"
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$use in {POWER GROUND}} {
    if {$layers ne "M9"} {
      lappend failures "supply pin $name on $layers"
    }
  } else {
    incr signal_pins
    if {[llength $layers] != 1 || $layers ni {M4 M5}} {
      lappend failures "pin $name on $layers"
    }
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend failures "no $supply pin"
  }
}
puts "$signal_pins signal pins"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 1032 "[llength $failures] faults in $lef"
}
puts "abstract $lef: PASS"

# top with one instance
# Its ports repeat the block's ports one for one.
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
    set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses [$mterm getName] [list $direction -1]
  }
}
set top $handoff/work/gre_top.v
set netlist [open $top w]
puts $netlist "module gre_top ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction high
  if {$high < 0} {
    puts $netlist "  $direction $name;"
  } else {
    puts $netlist "  $direction \[$high:0\] $name;"
  }
}
puts $netlist "  kellswater_gre u_gre ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $netlist "endmodule"
close $netlist

define_corners SS FF
foreach corner {SS FF} {
  read_liberty -corner $corner $handoff/kellswater_gre_$corner.lib
}
read_verilog $top
link_design gre_top

# clocks at the top ports
# Propagated clocks take the block's own tree from the models' clock tree paths. With ideal clocks
# the timer would leave the tree out of every arc.
create_clock -name clk -period 1017 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# every data port on both clocks, so that each finds the clock of its arcs
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^(scan_en|test_mode)$}]
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_input_delay 0 -clock pclk -add_delay [get_ports $data_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 0 -clock pclk -add_delay [all_outputs]
set_load 5 [all_outputs]

# port arcs
# The top clocks reach the block's pins with no delay and the port delays are zero, so an input's
# setup arc is the period less the setup uncertainty and the slack, its hold arc the negative hold
# slack less the hold uncertainty, and an output's clock-to-output delay the period less the
# uncertainty and the slack.

# paddr[1:0] are ignored by the block's APB slave, so they have no arc
set unused {paddr[0] paddr[1]}
set missing {}
set arcs [open $handoff/work/port_arcs.txt w]
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -through [get_pins u_gre/ch_tdata[0]] -digits 1
  report_checks -path_delay max -scenes $corner -through [get_pins u_gre/rsp_data[0]] -digits 1
  foreach port [concat $data_inputs [lmap port [all_outputs] {get_name $port}]] {
    set input [expr {$port in $data_inputs}]
    set pin [get_pins u_gre/$port]
    # a path from find_timing_paths lives only until the next search
    set setup [lindex [find_timing_paths -path_delay max -scenes $corner -through $pin] 0]
    if {$setup eq ""} {
      if {$port ni $unused} {
        lappend missing "$port at $corner"
      }
      continue
    }
    set clock [get_name [get_property $setup [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
    set period [expr {$clock eq "clk" ? 1017 : 10000}]
    set late [expr {$period - 30 - [get_property $setup slack]}]
    set hold [lindex [find_timing_paths -path_delay min -scenes $corner -through $pin] 0]
    if {$hold eq ""} {
      set early none
    } elseif {$input} {
      set early [expr {-[get_property $hold slack] - 8}]
    } else {
      set early [expr {[get_property $hold slack] + 8}]
    }
    puts $arcs "$corner $port [expr {$input ? "in" : "out"}] $clock $late $early"
  }
}
close $arcs
if {[llength $missing] > 0} {
  utl::error FLW 1033 "ports without a clocked arc: [join $missing {, }]"
}
puts "port arcs of [llength $data_inputs] inputs and [llength [all_outputs]] outputs at SS and FF: $handoff/work/port_arcs.txt"
