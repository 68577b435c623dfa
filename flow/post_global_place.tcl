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

# write masks of the working banks as trees
# Each bank's write mask is two nets of 32 macro pins, one for each half of the word. In run rel-9 the
# repairs strung the pins of each net on a chain of up to ten buffers along the macro's pin edge, and the
# setup miss of its sign-off (-11.7 ps at SS) ended at the tenth, work_banks.g_bank[2].bank/macro/wmask_in[0],
# 296 ps after the mask's driver. Each net now gets a buffer for every eight pins, taken in order along the
# edge and placed beside them, so that every pin is two stages from the driver. The repairs may still size
# or buffer these nets.
set mask_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set mask_buffers 0
set mask_nets 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![string match work_banks* [$macro getName]]} continue
  set pins_of {}
  foreach iterm [$macro getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1068 "[$macro getName]/[[$iterm getMTerm] getName] is not connected"
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend pins_of $net [list $iterm $x $y]
  }
  dict for {net pins} $pins_of {
    incr mask_nets
    set pins [lsort -integer -index 2 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set group [lrange $pins $first [expr {$first + 7}]]
      incr mask_buffers
      set name "write_mask_buffer_$mask_buffers"
      set buffer [odb::dbInst_create $block $mask_buffer $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      set sum_y 0
      set min_x ""
      foreach pin $group {
        lassign $pin iterm x y
        $iterm disconnect
        $iterm connect $branch
        set sum_y [expr {$sum_y + $y}]
        set min_x [expr {$min_x eq "" ? $x : min($min_x, $x)}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$min_x - round(2.0 * $dbu)}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
    }
  }
}
if {$mask_nets != 8} {
  utl::error FLW 1069 "$mask_nets write mask nets on the working banks, where 8 were expected"
}
utl::info FLW 1069 "$mask_buffers write mask buffers on $mask_nets nets of the working banks"
