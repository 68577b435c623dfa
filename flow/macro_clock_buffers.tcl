# macro clock buffers
# A macro clock pin that shares a register leaf slows that leaf's registers with its 25 fF (run
# route-1: 45 register clock pins above the 60 ps clock-slew limit, all on the leaves of the macros).
# Each such leaf's macro pins move to a new BUFx12 that is driven from the leaf buffer's input net, so
# that the macro stays at the leaf's depth of the tree. The buffer is put beside the pins, on the core
# side of the macro, and left for legalization.
proc buffer_macro_clock_pins {block} {
  set db [ord::get_db]
  set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
  set count 0
  set macro_leaves [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      dict lappend macro_leaves [$net getName] $iterm
    }
  }
  foreach leaf_name [lsort [dict keys $macro_leaves]] {
    set leaf [$block findNet $leaf_name]
    set driver NULL
    set registers 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 971 "macro clock net $leaf_name has no buffer as its driver"
    }
    set parent [[$driver findITerm A] getNet]
    set pins [dict get $macro_leaves $leaf_name]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set name "clkbuf_macro_$count"
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {max($x - 3000, 0)}] $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    utl::info FLW 972 "[llength $pins] macro clock pins from $leaf_name onto $name, fed from [$parent getName]"
    incr count
  }
  utl::info FLW 973 "$count macro clock buffers"
  return $count
}
