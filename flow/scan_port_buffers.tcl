# scan port buffers
# The chains are stitched after the flow buffered the ports, so a scan port can meet a scan flop
# directly (run route-1: scan_in[7] and five scan_out ports, and a 390 ps slew at the flop that
# scan_in[7] reached over 235 um). Each such port gets a BUFx4 inside the core beside its pin: an
# input's buffer takes over every load of the port's net, an output's buffer drives the port alone
# from the flop's net. The buffers are left for legalization.
proc buffer_scan_ports {block} {
  set db [ord::get_db]
  set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
  set count 0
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
    } else {
      $bterm disconnect
      $bterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    incr count
    utl::info FLW 974 "buffer beside port [$bterm getName]"
  }
  utl::info FLW 975 "$count scan port buffers"
  return $count
}
