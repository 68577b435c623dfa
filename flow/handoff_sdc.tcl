source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# the mode's constraints on the extracted tree
# With every corner loaded, at_mean_arrival picks one reference register that suits them all,
# so a single file serves SS and FF.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_DIR)/kellswater_gre_$mode.sdc

foreach clock {clk pclk} {
  foreach scene $::env(CORNERS) {
    puts [format "mean arrival of %s at %s: %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}
