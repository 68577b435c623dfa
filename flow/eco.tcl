# ECO round on the routed database, by threshold swaps alone
# Reads the routed and filled design of the base variant (copied to 6_0_routed.odb and .sdc by make),
# times it on its extracted parasitics at both corners, and swaps cells between the LVT, RVT and SLVT
# flavors of the same cell, which share their footprint, pins and metal, so that no cell moves and no
# wire changes:
#   - clock buffers ahead of port registers later than the target get their fastest flavor;
#   - setup misses by repair_timing with threshold swaps only;
#   - nets above the slew limit get the fastest flavor of their driver;
#   - cells on the data paths of endpoints below the hold target at FF get a slower flavor.
# A detailed routing of the whole block in ECO mode ran out of the machine's 47 GB (run eco-1), so
# changes that need new cells or wires, such as the scan port buffers and the macro clock buffers,
# are made in the flow before routing (flow/pre_cts.tcl, flow/post_cts.tcl).
# The nets that the base variant's detailed routing left with violations are rerouted ahead of this
# script, on a scratch copy that holds every other wire in place (flow/eco_reroute.py).
# This script chooses the swaps and writes them to eco_swaps.txt; flow/eco_apply.tcl applies them to
# a fresh copy of the database. The two run apart because repair_timing starts the global router's
# watch on the database, and the router then deletes the wires of every net whose cell was swapped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# The constraints are those that the flow wrote after routing: propagated clocks, and port budgets
# from the mean arrival of the built tree. Reading flow.sdc on top of them adds a second set of port
# delays at another reference pin, on which the timer crashed.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

proc eco_summary {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  set worst 0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "eco $label: worst register clock slew at the slow corner [format %.1f $worst] ps at $worst_pin"
}

# the same cell in its fastest flavor: SLVT, then LVT, then RVT
proc fastest_flavor {master_name} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master_name -> cell flavor]} {
    return ""
  }
  foreach candidate {SL L R} {
    if {$candidate eq $flavor} {
      return ""
    }
    set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_$candidate"]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

proc masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

eco_summary "before"
set before [masters $block]
set hold_before_clock [worst_slack -min]

# port registers: clock buffers ahead of late ones in the fastest flavor
# The tree stage balances the stream input's registers at the notch to its placement estimate, and
# their routed clock wires make them arrive up to 13 ps later than that, relative to the mean (runs
# cts-4 and release-1), just outside the 30 ps window. For each port register later than the target,
# the first buffer or inverter up its clock path that is not yet in its fastest flavor is swapped, one
# level a round. A round is undone, and the step ends, if it brings no port register earlier or takes
# setup below the margin of the setup step. Hold is left to the hold step that follows.
source $::env(PROJECT_DIR)/flow/report_clock.tcl

proc port_lateness {ports} {
  set mean [lindex [arrival_statistics [clock_sinks clk] arrival_max_rise] 1]
  set late {}
  set worst -inf
  foreach pin $ports {
    set lateness [expr {[get_property $pin arrival_max_rise] - $mean}]
    lappend late [list $pin $lateness]
    set worst [expr {max($worst, $lateness)}]
  }
  return [list $worst $late]
}

proc clock_buffer_to_swap {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master_name [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)} $master_name]} {
      return ""
    }
    if {[fastest_flavor $master_name] ne ""} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

set port_target 25.0
set port_pins [port_register_pins clk]
lassign [port_lateness $port_pins] port_worst port_late
set port_before $port_worst
set port_swapped 0
utl::info FLW 994 [format "port registers of clk up to %.1f ps after the mean at SS, target %.1f ps" $port_worst $port_target]
for {set round 1} {$round <= 3 && $port_worst > $port_target} {incr round} {
  set setup_before [worst_slack -max]
  set chosen [dict create]
  foreach entry $port_late {
    lassign $entry pin lateness
    if {$lateness <= $port_target} continue
    set cell [clock_buffer_to_swap $pin]
    if {$cell ne ""} {
      dict set chosen [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name master_name} $chosen {
    replace_cell [get_cells $name] [[fastest_flavor $master_name] getName]
  }
  lassign [port_lateness $port_pins] worst late
  set setup_after [worst_slack -max]
  if {$worst >= $port_worst || ($setup_after < $setup_before && $setup_after < 5.0)} {
    dict for {name master_name} $chosen {
      replace_cell [get_cells $name] $master_name
    }
    utl::info FLW 995 [format "clock round %d undone: %d buffers, port registers %.1f ps, setup %.1f ps" \
      $round [dict size $chosen] $worst $setup_after]
    break
  }
  set port_worst $worst
  set port_late $late
  incr port_swapped [dict size $chosen]
  utl::info FLW 996 [format "clock round %d: %d buffers to the fastest flavor, port registers %.1f ps, setup %.1f ps" \
    $round [dict size $chosen] $worst $setup_after]
}
utl::info FLW 997 [format "%d clock buffers to the fastest flavor, port registers %.1f to %.1f ps after the mean" \
  $port_swapped $port_before $port_worst]
set before_hold [masters $block]

# hold: cells on the data path of each endpoint below the hold target at FF go to the next slower
# flavor (SLVT to LVT to RVT), where their worst setup slack at SS leaves room for it. Run route-3's hold
# repair before routing kept no margin, and its sign-off read +2.3 ps at FF; this session, with both
# corners loaded, read the same endpoints about 4 ps worse than sign-off, so its target errs on the safe
# side. A first form of this step read the paths through 'get_property ... points' and the timer stopped
# (SIGABRT in Path::prevArc); this one reads the text of report_checks. It runs before the global router's
# watch starts: with the watch on, the timer read setup at -538 ps after ten swaps of input buffers that a
# fresh session timed at +12.0 ps. The cells it swaps are then kept from the setup and slew steps.
proc slower_flavor {master_name} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master_name -> cell flavor]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavor]
  if {$next eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_$next"]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

set hold_target 4.0
set hold_setup_room 30.0

proc hold_step {} {
  set hold_target $::hold_target
  set hold_swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes fast -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $hold_target -format end -digits 2
    set end_report [sta::redirect_string_end]
    set endpoints {}
    foreach line [split $end_report "\n"] {
      if {[regexp {^(\S+)(?:\s+\(\w+\))?\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        lappend endpoints $endpoint
      }
    }
    if {[llength $endpoints] == 0} {
      break
    }
    set chosen [dict create]
    foreach endpoint $endpoints {
      sta::redirect_string_begin
      set to [get_pins -quiet $endpoint]
      if {$to eq ""} {
        set to [get_ports -quiet $endpoint]
      }
      if {$to eq ""} {
        utl::error FLW 992 "hold endpoint $endpoint not found"
      }
      report_checks -path_delay min -scenes fast -to $to -digits 2
      set path_report [sta::redirect_string_end]
      set pins {}
      foreach line [split $path_report "\n"] {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {[\^v] (\S+)/(\w+) \((\w+)\)$} $line -> inst_name pin_name master_name]} {
          lappend pins [list $inst_name $pin_name $master_name]
        }
      }
      # the first pin of a register's path is its clock pin, and the last is the endpoint
      foreach entry [lrange $pins 0 end-1] {
        lassign $entry inst_name pin_name master_name
        if {$pin_name in {CLK CK}} continue
        if {[dict exists $chosen $inst_name]} continue
        set master [slower_flavor $master_name]
        if {$master eq ""} continue
        set pin [get_pins -quiet $inst_name/$pin_name]
        if {$pin eq ""} {
          utl::error FLW 993 "pin $inst_name/$pin_name of a hold path not found"
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < $::hold_setup_room} continue
        dict set chosen $inst_name $master
        break
      }
    }
    dict for {inst_name master} $chosen {
      replace_cell [get_cells -quiet $inst_name] [$master getName]
      incr hold_swapped
    }
    utl::info FLW 990 "hold round $round: [llength $endpoints] endpoints under $hold_target ps at FF, [dict size $chosen] cells to a slower flavor"
    if {[dict size $chosen] == 0} {
      break
    }
  }
  return $hold_swapped
}

proc restore_masters {block masters} {
  dict for {name master} [masters $block] {
    if {[dict get $masters $name] ne $master} {
      replace_cell [get_cells -quiet $name] [dict get $masters $name]
    }
  }
}

# The clock step's swaps are undone if the hold step cannot take hold back to where it was before them
# (or to zero, where it was negative), and the hold step then runs alone.
set hold_swapped [hold_step]
set hold_after [worst_slack -min]
if {$port_swapped > 0 && $hold_after < min($hold_before_clock, 0.0)} {
  utl::info FLW 998 [format "hold at %.1f ps after the clock and hold steps, %.1f ps before: clock swaps undone" \
    $hold_after $hold_before_clock]
  restore_masters $block $before
  set port_swapped 0
  set before_hold [masters $block]
  set hold_swapped [hold_step]
}
utl::info FLW 999 [format "port registers of clk up to %.1f ps after the mean at SS after the clock and hold steps" \
  [lindex [port_lateness $port_pins] 0]]
utl::info FLW 991 "$hold_swapped cells went to a slower flavor for hold"
set hold_cells [dict create]
dict for {name master} [masters $block] {
  if {[dict get $before_hold $name] ne $master} {
    dict set hold_cells $name 1
    set_dont_touch [get_cells -quiet $name]
  }
}

# repair_timing has the global router watch every swap, and without routes loaded its callback crashed
# (SIGSEGV in GlobalRouter::addDirtyNet); the incremental mode loads them. This database is not kept.
global_route -start_incremental

# setup
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

# slew: the drivers of the nets above the limit, in their fastest flavor
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swapped 0
set drivers [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    dict set drivers [[sta::sta_to_db_pin $pin] getInst] [get_cells -of_objects $pin]
  }
}
# replace_cell keeps the timer's graph in step, which a swap in the database alone does not
dict for {inst cell} $drivers {
  if {[dict exists $hold_cells [$inst getName]]} continue
  set master [fastest_flavor [[$inst getMaster] getName]]
  if {$master ne ""} {
    replace_cell $cell [$master getName]
    incr swapped
  }
}
utl::info FLW 981 "[dict size $drivers] drivers of nets above the slew limit, $swapped swapped to a faster flavor"

# the swaps, for flow/eco_apply.tcl
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
set count 0
dict for {name master} [masters $block] {
  if {![dict exists $before $name]} {
    utl::error FLW 982 "the ECO added $name, which would need routing"
  }
  if {[dict get $before $name] ne $master} {
    puts $swaps "$name $master"
    incr count
  }
}
if {[dict size $before] != [dict size [masters $block]]} {
  utl::error FLW 984 "the ECO removed cells, which would need routing"
}
close $swaps
utl::info FLW 985 "$count cells to swap"
eco_summary "with the swaps"
