source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set handoff $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlists
write_verilog -remove_cells [find_physical_only_masters] $handoff/kellswater_gre.v
write_verilog -include_pwr_gnd $handoff/kellswater_gre_physical.v

# outline as rectangles, one per horizontal band of the die polygon
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend vertices [list [$point getX] [$point getY]]
}
set levels [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
set outline {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach start $vertices end [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer -unique $crossings] {
    lappend outline [list $left $low $right $high]
  }
}
if {[llength $outline] < 2} {
  utl::error FLW 1001 "the die area is not an L: [llength $outline] band(s)"
}

# abstract
# write_abstract_lef covers the bounding box on every layer, notch included, so its obstructions
# are replaced by the L on the routing layers. M8 is blocked too, because it carries the block's straps.
set box_lef $handoff/work/kellswater_gre_box.lef
write_abstract_lef -bloat_occupied_layers $box_lef
set source [open $box_lef]
set lines [split [read $source] "\n"]
close $source
set start [lsearch -exact $lines "  OBS"]
set stop [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $stop < 0} {
  utl::error FLW 1002 "no OBS section in $box_lef"
}
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  lappend obstruction "    LAYER $layer ;"
  foreach rect $outline {
    lappend obstruction [format "      RECT %s %s %s %s ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
  }
}
lappend obstruction "  END"
set abstract [open $handoff/kellswater_gre.lef w]
puts -nonewline $abstract [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstruction [lrange $lines [expr {$stop + 1}] end]] "\n"]
close $abstract
