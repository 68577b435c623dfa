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
