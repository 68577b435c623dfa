set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# notch
# The router works on the bounding box of the die, so every layer is blocked over the notch.
set die [$block getDieArea]
foreach {x y} $::env(DIE_AREA) {
  if {$x > 0 && $x < [$die xMax] / double($dbu) && $y > 0 && $y < [$die yMax] / double($dbu)} {
    set notch [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$die xMax] [$die yMax]]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
odb::dbBlockage_create $block {*}$notch

# scan flops
source $::env(DESIGN_DIR)/scan_swap.tcl
