set report_path $::env(REPORTS_DIR)/3_setup_check.rpt

# constraints as the flow reads them
sta::redirect_file_begin $report_path
check_setup -verbose
sta::redirect_file_end

set report [open $report_path a]
set block [ord::get_db_block]
set die [$block getDieArea]

# macros: fixed, inside the die, apart and in R0 or MY
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts $report "macro [$inst getName]: illegal, [join $problems {, }]"
  } else {
    puts $report "macro [$inst getName]: legal"
  }
}
puts $report "macros checked: [llength $macros]"

# rst_n and presetn have no input delay, so check_setup lists the first synchronizer stages that
# they reach as unconstrained; the SDC bounds them by set_max_delay, whose paths are listed here
foreach port {rst_n presetn} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 10 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "reset bound $port: no path"
  }
  foreach path $paths {
    puts $report "reset bound $port: [get_full_name [$path pin]] slack [format %.1f [get_property $path slack]]"
  }
}
close $report
