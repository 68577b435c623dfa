set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline corners: the inner corner of the notch is the vertex inside the bounding box
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
foreach {x y} $::env(DIE_AREA) {
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
if {![info exists notch_x]} {
  utl::error FLW 901 "DIE_AREA has no inner corner, so it is not an L"
}

proc bus {name high} {
  set bits {}
  for {set i 0} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins on a vertical edge are M4, on a horizontal edge M5, both on the 48 nm track grid.
# The pin reaches 0.3 um into the die from the edge line, on the side given by inward.
proc place_row {names edge line inward start step} {
  set depth 0.3
  set position $start
  foreach name $names {
    set spot [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
    set center [expr {$line + $inward * $depth / 2}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer M4 -location [list $center $spot] -pin_size [list $depth 0.024]
    } else {
      place_pin -pin_name $name -layer M5 -location [list $spot $center] -pin_size [list 0.024 $depth]
    }
    set position [expr {$position + $step}]
  }
}

# channel stream on both inner edges of the notch, outward from its corner
set stream_south [concat ch_tvalid ch_tready ch_tlast [lrange [bus ch_tdata 127] 64 127]]
set stream_west [lrange [bus ch_tdata 127] 0 63]
place_row $stream_south horizontal $notch_y -1 [expr {$notch_x + 1.0}] 0.288
place_row $stream_west vertical $notch_x -1 [expr {$notch_y + 1.0}] 0.288

# request below the middle of the west edge, result above it
set request [concat req_valid req_ready [bus req_tag 7] [bus req_users 39]]
set result [concat rsp_valid rsp_ready [bus rsp_data 127]]
set middle [expr {$height / 2}]
place_row [lreverse $request] vertical 0 1 [expr {$middle - 0.384}] -0.384
place_row $result vertical 0 1 $middle 0.384

# clk and its reset below the elbow
set elbow [expr {$notch_x / 2}]
place_row {clk rst_n} horizontal 0 1 $elbow 2.0

# scan and test at the west end of the south edge
set scan [concat scan_en test_mode [bus scan_in 7] [bus scan_out 7]]
place_row $scan horizontal 0 1 10.0 0.384

# apb with pclk and presetn under the east end of the southeast arm
set apb [concat pclk presetn psel penable pwrite [bus paddr 11] [bus pwdata 31] [bus prdata 31] pready pslverr]
place_row $apb horizontal 0 1 [expr {$width - 12.0 - [llength $apb] * 0.384}] 0.384

# every port needs a place above
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} {
    utl::error FLW 902 "port [$bterm getName] has no place on the outline"
  }
}
