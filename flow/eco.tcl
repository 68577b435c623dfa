# ECO round on the routed database
# Reads the routed and filled design of the base variant (copied to 6_0_routed.odb and .sdc by make),
# times it on extracted parasitics at both corners, and mends what the sign-off of the routed design
# found open:
#   - the clock pins of the eight macros share register leaves, whose buffers their 50 fF slow, so
#     each macro gets a clock buffer of its own on the net above its leaf, at the leaf's depth;
#   - scan ports that meet a scan flop directly, since the chains were stitched after the flow
#     buffered the ports, get a buffer beside the pin;
#   - slew and capacitance misses by repair_design, then setup and hold by repair_timing.
# Unchanged cells stay where they are: only new and resized cells are legalized, and only the nets
# whose pins changed are routed again. The result is written as 6_1_fill.odb of this variant, from
# which the flow's own final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)

# The constraints are those that the flow wrote after routing: propagated clocks, and port budgets
# from the mean arrival of the built tree. Reading flow.sdc on top of them adds a second set of port
# delays at another reference pin, on which the timer crashed.

proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_summary {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  # register clock pins: the sign-off limit is 60 ps at the typical corner, which the flow does not load
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 80} { incr over }
  }
  puts "eco $label: worst register clock slew at the slow corner [format %.1f $worst] ps at $worst_pin, $over pins above 80 ps"
}

# each net's pins, to find the nets that an edit touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract_and_read 6_0_routed
eco_summary "before"

# cells as they stand, to lock them around legalization
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# macro clock pins on register leaves get buffers of their own
source $::env(PROJECT_DIR)/flow/macro_clock_buffers.tcl
buffer_macro_clock_pins $block

# scan ports that meet a scan flop directly
# The buffer stands inside the core beside the pin: an input's buffer takes over every load of the
# port's net, an output's buffer drives the port alone from the flop's net.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set direct 1
    }
  }
  if {!$direct} continue
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set x [expr {min(max($port_x, [$core xMin] + 1000), [$core xMax] - 2000)}]
  set y [expr {min(max($port_y, [$core yMin] + 1000), [$core yMax] - 1000)}]
  set name "scan_port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  incr port_buffers
  utl::info FLW 974 "buffer beside port [$bterm getName]"
}
utl::info FLW 975 "$port_buffers scan port buffers"

# repairs on the extracted timing of the unchanged nets
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -allow_setup_violations

# legalize new and resized cells only
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master status
    if {$master eq [[$inst getMaster] getName]} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lappend changed_insts $inst
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 976 "[llength $changed_insts] cells new or resized"

# the nets of new and resized cells, and every net whose pins changed, are routed again
set changed_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed_nets $name [$block findNet $name]
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 977 "[dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $report_dir/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 978 "the ECO left unrouted nets"
}
check_antennas -report_file $report_dir/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_and_read 6_eco
eco_summary "after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
