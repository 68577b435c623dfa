set block [ord::get_db_block]

# repair margins for this stage
# Setup came out 13 ps worse after detailed routing than at global route in run route-1, and 71 pins
# went above the slew limit once the wires were extracted, so the repairs after the tree and after
# global routing keep a margin for both. Placement keeps the configuration's margins.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10

# scan chains
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scan_port_buffers.tcl
buffer_scan_ports $block

# clock wires
# The platform estimates clock wires at the M2 rate. The tree is routed on M5 to M7, so its
# buffers are sized for M5.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder gives the SRAMs a tree of their own, which arrives well before the flops and
# costs hold buffers on every macro input. The pins are taken off the tree here and hung on the
# nearest leaf of the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 931 "[$inst getName]/$pin has no clock net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if {[llength [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]] != 8} {
  utl::error FLW 932 "expected clock pins on 8 macros, found them on [llength [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]]"
}
utl::info FLW 933 "took [llength $::macro_clock_pins] macro clock pins off the tree"
