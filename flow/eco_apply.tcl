# ECO round, second part: applies the threshold swaps that flow/eco.tcl chose (eco_swaps.txt) to a
# fresh copy of the routed database, checks that each is the same cell in another flavor and that
# every net keeps its wires, times the result on the extracted parasitics and writes 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# the swaps change no wire, so the extraction of the routed database stands
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt r]
set count 0
while {[gets $swaps line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    utl::error FLW 987 "unreadable line in eco_swaps.txt: $line"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 988 "no cell $name or no master $master_name"
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_cell
  if {$old_cell ne $new_cell || $old eq $master_name} {
    utl::error FLW 983 "$name from $old to $master_name is not a threshold swap"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 989 "$count cells swapped to another threshold flavor"

if {![design_is_routed]} {
  utl::error FLW 986 "a net lost its wires in the ECO"
}

puts "eco after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
