# Slew at every pin of the clock trees

source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(CHECK_MODE)
if {![dict size $clock_path_limits]} {
  puts "clock slew: the constraints of mode $mode set no clock-path slew limit (set_max_transition -clock_path), so there is nothing to judge in this mode"
  exit 0
}
dict for {clock limit} $clock_path_limits {
  puts "clock slew: limit $limit ps on the tree of $clock"
}

# Every pin that a clock reaches through buffers, inverters, multiplexers and
# gates, up to the clock pins of registers, latches and SRAMs
proc tree_pins {clock} {
  set found {}
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [get_nets -quiet [get_full_name $source]]
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        lappend nets [get_nets -quiet [get_full_name $pin]]
        continue
      }
      if {[get_property $pin direction] ne "input"} continue
      dict set found [get_full_name $pin] $pin
      set inst [$pin instance]
      set cell [get_name [get_lib_cells -of_objects $inst]]
      if {[string match "fakeram*" $cell] || [llength [get_pins -quiet -of_objects $inst -filter "name =~ Q*"]]} continue
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        dict set found [get_full_name $output] $output
        lappend nets [get_nets -quiet -of_objects $output]
      }
    }
  }
  return $found
}

# Judge each pin against the tightest limit of the clocks that reach it
set limit_of {}
dict for {name limit} $clock_path_limits {
  set pins [tree_pins [get_clocks $name]]
  puts "clock slew: [dict size $pins] pins on the tree of $name"
  dict for {pin_name pin} $pins {
    if {![dict exists $limit_of $pin_name] || $limit < [lindex [dict get $limit_of $pin_name] 0]} {
      dict set limit_of $pin_name [list $limit $pin $name]
    }
  }
}
set checked 0
set over 0
set worst {}
dict for {pin_name entry} $limit_of {
  lassign $entry limit pin name
  incr checked
  set slew [get_property $pin slew_max]
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slew $pin_name]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 20} {
      puts [format "clock slew: %s %.1f ps over the limit of %s ps" $pin_name $slew $limit]
    }
  }
}
dict for {name found} $worst {
  puts [format "clock slew: %s worst %.1f ps at %s" $name {*}$found]
}
puts "clock slew: $checked clock pins checked in mode $mode at $corner, $over over their limit"
if {!$checked} {
  puts "clock slew: FAIL, no clock pin found under a limit"
  exit 1
}
if {$over} {
  puts "clock slew: FAIL in mode $mode at $corner"
  exit 1
}
puts "clock slew: PASS in mode $mode at $corner"
