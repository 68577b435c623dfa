set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and threshold, since both have only QN.
# SI loops back to the flop's own QN until the chains are stitched, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for $master"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 912 "swapped $swapped flops for scan flops"

# every flop is a scan flop, the reset synchronizers included
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    utl::error FLW 914 "[$inst getName] ([$master getName]) has no scan flop"
  }
}

# scan enable tree
# repair_design spends hours rebuffering one net with twelve thousand loads, so scan_en is given
# a two-level tree here, 24 loads a buffer, with the flops grouped in the order of their names
# so that each group holds neighbouring bits of one register. Placement and repair refine it.
proc drive_in_groups {block loads master level} {
  set drivers {}
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first 24} {
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$group"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group"]
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $loads $first [expr {$first + 23}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [$buffer findITerm A]
    incr group
  }
  return $drivers
}
set enable_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
  [$scan_enable getITerms]]
set leaf_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set branch_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set leaves [drive_in_groups $block $enable_pins $leaf_buffer 2]
set branches [drive_in_groups $block $leaves $branch_buffer 1]
foreach iterm $branches {
  $iterm connect $scan_enable
}

utl::info FLW 913 "scan_en drives [llength $branches] buffers, which drive [llength $leaves] more"
