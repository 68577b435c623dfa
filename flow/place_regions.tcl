source $::env(PROJECT_DIR)/flow/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffer removal and port buffers
# The flow removes the synthesis buffers and buffers the ports after this hook, and the port buffers
# would then belong to no region. Both are done here, and the flow's own steps are turned off for the
# rest of this stage, with the timing-driven mode passed on through GLOBAL_PLACEMENT_ARGS.
remove_buffers
buffer_ports
if {$::env(GPL_TIMING_DRIVEN)} {
  set placement_args [list -timing_driven]
  if {[info exists ::env(GPL_KEEP_OVERFLOW)]} {
    lappend placement_args -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW)
  }
  set ::env(GLOBAL_PLACEMENT_ARGS) [concat [env_var_or_empty GLOBAL_PLACEMENT_ARGS] $placement_args]
  set ::env(GPL_TIMING_DRIVEN) 0
}
set ::env(DONT_BUFFER_PORTS) 1

# notch blockages off
# The placer adds every placement blockage to the fixed area of every region, so a region's target
# density goes negative and placement diverges (GPL-0305). The L core keeps cells out of the notch
# without them, and flow/post_global_place.tcl puts them back.
global notch_blockages
set notch_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend notch_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSystemReserved]]
  $blockage setIsSystemReserved 0
  odb::dbBlockage_destroy $blockage
}

# one fence for each region
# The placer honours a group's region only for voltage domains, so each region is declared as one.
# They all share the single supply, and they are removed again after global placement.
set group_of [dict create]
dict for {region entry} $regions {
  create_voltage_domain region_$region -area [dict get $entry box]
  dict set group_of $region [$block findGroup region_$region]
}

# units by hierarchy
set region_of_inst [dict create]
set glue {}
set tie_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$master isCore]} continue
  set region [region_of [$inst getName]]
  # A tie cell goes with its loads, which may lie in another unit: the rate unit's constant bit 127
  # of result_data reaches only the response queue, and with its tie fenced in the rate region, at the
  # far end of the block, the tie drove that net across the die at 374 ps of slew (run release-4).
  if {[regexp {^TIE(HI|LO)} [$master getName]]} {
    lappend glue $inst
    incr tie_cells
    continue
  }
  if {$region ne ""} {
    dict set region_of_inst [$inst getName] $region
  } else {
    lappend glue $inst
  }
}
set unit_cells [dict size $region_of_inst]

# macros count for the region that holds them
proc region_at {x y} {
  global regions
  dict for {region entry} $regions {
    lassign [dict get $entry box] left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $region
    }
  }
  return ""
}
set macro_region [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set region [region_at [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set macro_region [$inst getName] $region
  }
}

# cells at the ports (port buffers and ties) go to the region nearest their pin
proc region_near {x y} {
  global regions
  set found ""
  set nearest 1e9
  dict for {region entry} $regions {
    lassign [dict get $entry box] left bottom right top
    set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$dx + $dy < $nearest} {
      set nearest [expr {$dx + $dy}]
      set found $region
    }
  }
  return $found
}
set at_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set box [$bterm getBBox]
  set region [region_near [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[unit_of [$inst getName]] eq "" && ![dict exists $region_of_inst [$inst getName]] && ![$inst isFixed]} {
      dict set region_of_inst [$inst getName] $region
      incr at_ports
    }
  }
}
set glue [lmap inst $glue {expr {[dict exists $region_of_inst [$inst getName]] ? [continue] : $inst}}]

# Top-level cells (column selects, lane input selects, repair and scan enable buffers) go with the
# region that most of their neighbours are in, over six passes so that chains follow. Nets of more
# than 64 pins are left out, and a tie is left for a later pass but settled in the last.
set passes 6
for {set pass 0} {$pass < $passes} {incr pass} {
  set remaining {}
  foreach inst $glue {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 64} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $region_of_inst $name]} {
          dict incr votes [dict get $region_of_inst $name]
        } elseif {[dict exists $macro_region $name] && [dict get $macro_region $name] ne ""} {
          dict incr votes [dict get $macro_region $name]
        }
      }
    }
    set best ""
    set best_votes 0
    set tie 0
    dict for {region count} $votes {
      if {$count > $best_votes} {
        set best $region
        set best_votes $count
        set tie 0
      } elseif {$count == $best_votes} {
        set tie 1
      }
    }
    if {$best ne "" && (!$tie || $pass == $passes - 1)} {
      dict set region_of_inst [$inst getName] $best
    } else {
      lappend remaining $inst
    }
  }
  set glue $remaining
}

# The placer stops on divergence when the few cells left outside every region cannot settle, so
# they go to the reserve region.
foreach inst $glue {
  dict set region_of_inst [$inst getName] reserve
}

# Macros join the region that holds them. The placer counts only a region's own members as its
# obstacles, and without them it spread cells over the Gram store and the banks.
dict for {name region} $macro_region {
  if {$region ne ""} {
    dict set region_of_inst $name $region
  }
}

# members
set cells [dict create]
set area [dict create]
dict for {name region} $region_of_inst {
  set inst [$block findInst $name]
  [dict get $group_of $region] addInst $inst
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  dict incr cells $region
  dict set area $region [expr {([dict exists $area $region] ? [dict get $area $region] : 0.0)
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {region entry} $regions {
  lassign [dict get $entry box] left bottom right top
  set cell_area [expr {[dict exists $area $region] ? [dict get $area $region] : 0.0}]
  utl::info FLW 1051 [format "region %-10s %7.3f %7.3f %7.3f %7.3f  %6d cells  %7.1f um2 of %7.1f um2" \
    $region $left $bottom $right $top [expr {[dict exists $cells $region] ? [dict get $cells $region] : 0}] \
    $cell_area [expr {($right - $left) * ($top - $bottom)}]]
}
utl::info FLW 1054 "$tie_cells tie cells placed with their loads"
utl::info FLW 1052 "$unit_cells cells by hierarchy, $at_ports at the ports, [expr {[dict size $region_of_inst] - $unit_cells - $at_ports - [llength $glue]}] top-level cells by their neighbours, [llength $glue] in the reserve"
