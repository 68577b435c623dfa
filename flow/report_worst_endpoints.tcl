# worst endpoints of the final database
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ENDPOINT_MODE)

# Pin arrivals and some slacks take the worst over every corner in a session, so each session must hold
# exactly one corner. Setup is read at slow and hold at fast.
set scene $::env(CORNERS)
if {[llength $scene] != 1} {
  error "one corner per session, CORNERS is '$scene'"
}
set check [dict get {slow setup fast hold} $scene]
set sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set spef $::env(ENDPOINT_SPEF)
foreach file [list $sdc $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# design, parasitics and the mode's own constraints
# 6_final.sdc is not read, because it carries the flow's scan_en settings, which neither mode has.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $scene $spef
set ::clock_tree_built 1
source $sdc
report_parasitic_annotation -report_unannotated

proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    return $unit
  }
  return top
}

proc location_of {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set object [$block findBTerm $name]
  } else {
    set object [sta::sta_to_db_inst [$pin instance]]
  }
  if {$object eq "NULL"} {
    error "$name is not in the database"
  }
  set box [$object getBBox]
  set scale [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  return [list $x $y]
}

proc is_hold_buffer {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

# hold buffers
# Repair names each hold buffer hold<N>. The database and the timer must find the same ones, so a
# change of naming stops the report here.
set database_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    incr database_count
  }
}
set hold_cells {}
set hold_masters [dict create]
foreach cell [get_cells -hierarchical *hold*] {
  if {[is_hold_buffer [get_full_name $cell]]} {
    lappend hold_cells $cell
    dict incr hold_masters [get_property $cell ref_name]
  }
}
if {$database_count == 0 || [llength $hold_cells] != $database_count} {
  error "hold buffers: $database_count in the database, [llength $hold_cells] found by the timer"
}

# worst endpoints
# Path ends are read out before any pin query, because a pin query can free them.
set delay [dict get {setup max hold min} $check]
set count 20
report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
set path_ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange $path_ends 0 [expr {$count - 1}]]
if {[llength $path_ends] == 0} {
  error "no constrained $check path"
}
set rows {}
foreach path_end $path_ends {
  set points [get_property $path_end points]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set buffers [dict create]
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [is_hold_buffer [get_full_name [$pin instance]]]} {
      dict set buffers [get_full_name [$pin instance]] 1
    }
  }
  set startpoint [get_property $path_end startpoint]
  set path_pins [[$path_end path] pins]
  set launch_pin [lindex $path_pins [expr {[lsearch -exact $path_pins $startpoint] + 1}]]
  set target [$path_end target_clk_path]
  set capture_pin [expr {$target eq "NULL" ? "" : [$target pin]}]
  lappend rows [list [get_property $path_end slack] $startpoint [get_property $path_end endpoint] \
    $launch_pin $capture_pin $start_arrival $end_arrival [dict size $buffers]]
}

# clock arrivals
# Every register takes the rising edge. Setup launches late and captures early, hold the reverse.
set launch_property [dict get {setup arrival_max_rise hold arrival_min_rise} $check]
set capture_property [dict get {setup arrival_min_rise hold arrival_max_rise} $check]
set lines {}
set group_worst [dict create]
lappend lines "run mode=$mode corner=$scene check=$check spef=$spef database=$::env(RESULTS_DIR)/6_final.odb"
lappend lines "hold_buffers total=[llength $hold_cells] masters=[join [dict keys $hold_masters] ,]"
foreach row $rows {
  lassign $row slack startpoint endpoint launch_pin capture_pin start_arrival end_arrival buffers
  if {[get_property $startpoint is_port]} {
    set launch -
    set data [format %.1f [expr {$end_arrival - $start_arrival}]]
  } else {
    set launch_time [get_property $launch_pin $launch_property]
    set launch [format %.1f $launch_time]
    set data [format %.1f [expr {$end_arrival - $launch_time}]]
  }
  if {$capture_pin eq "" || [get_property $capture_pin is_port]} {
    set capture -
  } else {
    set capture [format %.1f [get_property $capture_pin $capture_property]]
  }
  if {$launch eq "-" || $capture eq "-"} {
    set skew -
  } else {
    set skew [format %.1f [expr {$capture - $launch}]]
  }
  lassign [location_of $startpoint] start_x start_y
  lassign [location_of $endpoint] end_x end_y
  set distance [format %.1f [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
  set pair "[unit_of $startpoint] [unit_of $endpoint]"
  lappend lines [join [list path [format %.1f $slack] $launch $capture $skew $data $buffers $distance \
    $pair [get_full_name $startpoint] [get_full_name $endpoint]]]
  if {![dict exists $group_worst $pair]} {
    dict set group_worst $pair [list $endpoint $start_x $start_y $end_x $end_y]
  }
}
lappend lines "paths [llength $rows]"

# worst path of each unit pair
dict for {pair worst} $group_worst {
  lassign $worst endpoint start_x start_y end_x end_y
  puts [format "unit pair %s, start at (%.1f, %.1f) um, end at (%.1f, %.1f) um" [join $pair " -> "] \
    $start_x $start_y $end_x $end_y]
  report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}

# hold buffers near the setup limit, func at slow only
# A buffer counts when the worst setup slack through its output is below the limit. The buffers on the
# worst path of each such endpoint are counted too, as a lower bound.
if {$mode eq "func" && $check eq "setup"} {
  set limit 50
  set endpoint_buffers [dict create]
  set near_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
  set near_endpoints 0
  foreach path_end $near_ends {
    if {[get_property $path_end slack] >= $limit} continue
    incr near_endpoints
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [is_hold_buffer [get_full_name [$pin instance]]]} {
        dict set endpoint_buffers [get_full_name [$pin instance]] 1
      }
    }
  }
  set through 0
  foreach cell $hold_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] < $limit} {
      incr through
    }
  }
  set on_worst_paths [dict size $endpoint_buffers]
  lappend lines "near_limit limit=$limit endpoints=$near_endpoints through_output=$through on_worst_paths=$on_worst_paths"
}

set report_file $::env(REPORTS_DIR)/6_worst_${check}_${mode}.txt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
