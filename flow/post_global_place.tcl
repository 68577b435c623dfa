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
# about 390 um from the northwest arm). Legalization and the repairs that follow take it from there.
set dbu [$block getDbUnitsPerMicron]
set corner_x [expr {round((138.78 - 3.0) * $dbu)}]
set corner_y [expr {round((91.80 - 3.0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {clk_reset[./]*} [string map {\\ ""} [$inst getName]]]} continue
  $inst setLocation $corner_x $corner_y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  utl::error FLW 1065 "no cell of the clk reset synchronizer (clk_reset) was found to place"
}
utl::info FLW 1066 "$moved cells of the clk reset synchronizer placed at the inner corner of the L"
