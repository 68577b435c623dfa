set database $::env(ACCUMULATOR_DB)
set constraints $::env(ACCUMULATOR_SDC)
set pattern $::env(ACCUMULATOR_REGISTERS)
set expected $::env(ACCUMULATOR_COUNT)

# slow corner views of the cells and macros
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach file [glob $libraries/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $libraries/$macro.lib
}
read_db $database

# The SDC is read with its exception commands wrapped. Path exceptions are only recorded,
# so that their paths can still be found. Constants and disabled arcs are recorded and applied.
set recorded {}
proc object_text {value} {
  set names {}
  foreach item $value {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      if {$type eq "Clock"} {
        lappend names [get_name $item]
      } else {
        lappend names [get_full_name $item]
      }
    } else {
      lappend names $item
    }
  }
  return $names
}
proc exception_text {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    set names [object_text $argument]
    if {[llength $names] > 4} {
      set names [concat [lrange $names 0 3] "...([llength $names] objects)"]
    }
    lappend words [join $names " "]
  }
  return [join $words " "]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  proc $command {args} "lappend ::recorded \[list path $command \$args\]"
}
foreach command {set_case_analysis set_disable_timing} {
  rename $command ::original_$command
  proc $command {args} "lappend ::recorded \[list constant $command \$args\]; ::original_$command {*}\$args"
}
source $constraints

# accumulator registers and their data inputs
set registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach wanted $pattern {
    if {[string match $wanted $name]} {
      lappend registers $register
      break
    }
  }
}
if {[llength $registers] != $expected} {
  puts "ERROR: $pattern matches [llength $registers] registers, expected $expected"
  exit 2
}
set data_pins {}
foreach register $registers {
  lappend data_pins [get_pins -of_objects $register -filter "name == D"]
}
set register_names [lmap register $registers {get_full_name $register}]
set data_names [lmap pin $data_pins {get_full_name $pin}]
set clock_pins {}
foreach register $registers {
  lappend clock_pins [get_pins -of_objects $register -filter "name == CLK"]
}
set clock_names [lmap pin $clock_pins {get_full_name $pin}]

# a path exception reaches an accumulator if one of its paths ends or starts there
proc path_keys {arguments} {
  set keys {from {} through {} to {}}
  set position 0
  while {$position < [llength $arguments]} {
    set word [lindex $arguments $position]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge key]} {
      incr position
      dict lappend keys $key [lindex $arguments $position]
    }
    incr position
  }
  return $keys
}
proc accumulator_side {objects role} {
  global registers data_pins clock_pins register_names data_names clock_names
  set pins [expr {$role eq "end" ? $data_pins : $clock_pins}]
  set side {}
  foreach object [join $objects] {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} continue
    switch $type {
      Clock {
        set clock_name [get_name $object]
        foreach clock_pin $clock_pins pin $pins {
          if {$clock_name in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
            lappend side $pin
          }
        }
      }
      Instance {
        set index [lsearch -exact $register_names [get_full_name $object]]
        if {$index >= 0} { lappend side [lindex $pins $index] }
      }
      Pin {
        set name [get_full_name $object]
        set index [lsearch -exact [expr {$role eq "end" ? $data_names : $clock_names}] $name]
        if {$index >= 0} { lappend side [lindex $pins $index] }
      }
    }
  }
  return $side
}

set found {}
foreach entry $recorded {
  lassign $entry kind command arguments
  if {$kind ne "path"} continue
  set keys [path_keys $arguments]
  set through {}
  foreach group [dict get $keys through] {
    lappend through -through $group
  }
  set from [dict get $keys from]
  set to [dict get $keys to]
  set ends [expr {[llength $to] ? [accumulator_side $to end] : $data_pins}]
  set reached 0
  if {[llength $ends]} {
    set probe [list -to $ends {*}$through -unconstrained -path_delay min_max]
    if {[llength $from]} { lappend probe -from [join $from] }
    if {[llength [find_timing_paths {*}$probe]]} { set reached 1 }
  }
  set starts [expr {[llength $from] ? [accumulator_side $from start] : $clock_pins}]
  if {!$reached && [llength $starts]} {
    set probe [list -from $starts {*}$through -unconstrained -path_delay min_max]
    if {[llength $to]} { lappend probe -to [join $to] }
    if {[llength [find_timing_paths {*}$probe]]} { set reached 1 }
  }
  if {$reached} {
    lappend found [exception_text $command $arguments]
  }
}

# a constant or a disabled arc reaches an accumulator if it cuts any pin out of a data input's cone
proc cone_sizes {} {
  global data_pins
  return [lmap pin $data_pins {llength [get_fanin -to $pin -flat -trace_arcs enabled]}]
}
foreach entry $recorded {
  lassign $entry kind command arguments
  if {$kind ne "constant"} continue
  if {$command eq "set_case_analysis"} {
    unset_case_analysis [lindex $arguments end]
  } else {
    unset_disable_timing {*}$arguments
  }
}
set baseline [cone_sizes]
foreach entry $recorded {
  lassign $entry kind command arguments
  if {$kind ne "constant"} continue
  ::original_$command {*}$arguments
  if {[cone_sizes] ne $baseline} {
    lappend found [exception_text $command $arguments]
  }
  if {$command eq "set_case_analysis"} {
    unset_case_analysis [lindex $arguments end]
  } else {
    unset_disable_timing {*}$arguments
  }
}

set paths [llength [lsearch -all -index 0 $recorded path]]
set constants [llength [lsearch -all -index 0 $recorded constant]]
puts "RESULT [llength $registers] accumulator registers, $paths path exceptions and $constants constants or disabled arcs read"
foreach text $found {
  puts "REACHES $text"
}
