# regions off, notch blockages back
global notch_blockages
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match region_* [$group getName]]} {
    delete_voltage_domain [$group getName]
  }
}
foreach region [$block getRegions] {
  if {[string match region_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
foreach blockage $notch_blockages {
  lassign $blockage left bottom right top reserved
  [odb::dbBlockage_create $block $left $bottom $right $top] setIsSystemReserved $reserved
}
utl::info FLW 1053 "[llength [$block getGroups]] groups, [llength [$block getRegions]] regions and [llength [$block getBlockages]] placement blockages left after global placement"

# release the scan enable tree for sizing
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
[[$block findBTerm scan_en] getNet] setDoNotTouch 0

source $::env(DESIGN_DIR)/check_placed.tcl

# clk's reset synchronizer at the inner corner of the L
# Its last stage drives the synchronous reset of every clk register, a net that spans the die and that the
# placer, which weighs a net by its bounding box, does not pull on. Left to its few small nets, the
# synchronizer settled in the northwest arm, and in run eco-4 its path to param_sync at the far end of the
# southeast arm was the worst setup endpoint (-6.0 ps at SS). The inner corner of the notch is the point of
# the L nearest its farthest registers (about 230 um from the northwest and the southeast ends, against
# about 390 um from the northwest arm). The reset nets start at the test-mode selects after the flops, which
# are top-level cells, so the cells that the flops drive outside any unit go there too, with an inverter or
# buffer behind them: in trial run rel-7 only the three flops moved, and the select of the logic reset stayed
# at (35.6, 47.5) um, two wire buffers away. Legalization and the repairs that follow take them from there.
if {[info commands unit_of] eq ""} {
  source $::env(PROJECT_DIR)/flow/regions.tcl
}
set dbu [$block getDbUnitsPerMicron]
set corner_x [expr {round((138.78 - 3.0) * $dbu)}]
set corner_y [expr {round((91.80 - 3.0) * $dbu)}]
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match {clk_reset[./]*} [string map {\\ ""} [$inst getName]]]} {
    lappend reset_cells $inst
  }
}
set flops [llength $reset_cells]
# cells outside every unit that the given cells drive, over nets of at most 8 pins
proc reset_select_loads {cells} {
  set found {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load eq $inst || [$load isFixed] || [[$load getMaster] isBlock]} continue
        if {[unit_of [$load getName]] ne "" || [[$load getMaster] isSequential]} continue
        lappend found $load
      }
    }
  }
  return [lsort -unique $found]
}
set selects [reset_select_loads $reset_cells]
set behind {}
foreach load [reset_select_loads $selects] {
  if {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && $load ni $selects} {
    lappend behind $load
  }
}
foreach inst [concat $reset_cells $selects $behind] {
  $inst setLocation $corner_x $corner_y
  $inst setPlacementStatus PLACED
}
if {$flops == 0 || [llength $selects] == 0} {
  utl::error FLW 1065 "the clk reset synchronizer (clk_reset) has $flops flops and [llength $selects] selects to place"
}
utl::info FLW 1066 "clk reset synchronizer at the inner corner of the L: $flops flops, [llength $selects] selects and [llength $behind] cells behind them"
foreach inst [concat $selects $behind] {
  utl::info FLW 1067 "  [$inst getName] ([[$inst getMaster] getName])"
}
