# usage: SCAN_PLACED=X.odb SCAN_OUT=DIR openroad -exit tests/scan/stitch_placed.tcl
foreach name {SCAN_PLACED SCAN_OUT} {
  if {![info exists env($name)]} {
    utl::error FLW 941 "$name is not set"
  }
}
if {![file exists $env(SCAN_PLACED)]} {
  utl::error FLW 942 "$env(SCAN_PLACED) not found"
}
file mkdir $env(SCAN_OUT)
set env(REPORTS_DIR) $env(SCAN_OUT)

# sourced inside a proc, as the flow sources its hooks
read_db $env(SCAN_PLACED)
set stitch_script [file normalize [file join [file dirname [info script]] .. .. flow scan_stitch.tcl]]
proc stitch {script} {
  source $script
}
stitch $stitch_script
write_db $env(SCAN_OUT)/3_place_stitched.odb

# taps and other cells without logic stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(SCAN_OUT)/3_place_stitched.v
