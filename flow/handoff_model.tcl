source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set scene $::env(CORNERS)
read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef

# func without set_driving_cell
# write_timing_model would add the drive of the clk port to every arc.
set ::clock_tree_built 1
source $::env(HANDOFF_DIR)/work/func_model.sdc

# port paths through macros
# The header below says that no arc rests on a typical-only macro view, so that is checked.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros {}
foreach master [lsort -unique $macro_masters] {
  lappend macros {*}[get_cells -filter "ref_name == $master" *]
}
if {[llength $macros] != [llength $macro_masters]} {
  utl::error FLW 1013 "[llength $macros] of [llength $macro_masters] macros found by the timer"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set into [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay min_max]
set out_of [find_timing_paths -through $macro_outputs -to [all_outputs] -path_delay min_max]
if {[llength $into] + [llength $out_of] > 0} {
  utl::error FLW 1012 "[llength $into] input and [llength $out_of] output paths pass through a macro"
}

set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_DIR)/work/kellswater_gre_$corner.lib
write_timing_model -scene $scene -library_name kellswater_gre_[string tolower $corner] \
  -cell_name kellswater_gre $model

# header
set source [open $model]
set body [read $source]
close $source
set header [list \
  "Timing model of kellswater_gre in mode func at $corner ($::env(HANDOFF_PVT)), written by" \
  "write_timing_model from the routed ECO database and the flow's extraction. Arcs are referred to" \
  "the clk and pclk pins and include the insertion delay of the block's clock trees." \
  "The SRAM macros have only a typical timing view, so an arc through a macro would be a typical" \
  "figure, but no port path passes through a macro. write_timing_model sets the OCV derates aside," \
  "so no arc carries them, and clock uncertainty is left to the user."]
set target [open $::env(HANDOFF_DIR)/kellswater_gre_$corner.lib w]
puts $target "/*"
foreach line $header {
  puts $target " * $line"
}
puts $target " */"
puts -nonewline $target $body
close $target
