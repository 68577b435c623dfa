set report_path $::env(REPORTS_DIR)/2_supply_check.rpt
set report [open $report_path w]

# grid connectivity of each supply, macros and taps included
# The floorplanning mode checks the same grid, macros and taps, and skips the cells that placement will
# move and the top-layer nodes that only the IR analysis needs, which took 100 of the stage's 140 s.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_supply_$net.rpt} message]} {
    puts $report "supply $net: unconnected ($message)"
  } else {
    puts $report "supply $net: connected"
  }
}

# supply pins left off their net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $report "floating supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
puts $report "floating supply pins: $floating"
close $report
