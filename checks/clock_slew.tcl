# Slew at every pin of the clock trees

source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(CHECK_MODE)
set shown [expr {[env_or_empty CHECK_SLEW_SHOWN] ne "" ? $::env(CHECK_SLEW_SHOWN) : 5}]

# Read the clock-path limits back from the constraints as the timer holds
# them. This timer keeps them by clock but applies none of them to a
# propagated tree, so its own limit on a clock pin is the data limit.
set channel [file tempfile written_path .sdc]
close $channel
write_sdc -no_timestamp $written_path
set channel [open $written_path]
set constraints [read $channel]
close $channel
file delete $written_path
set limits {}
foreach line [split $constraints "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {^set_max_transition (?:-rise |-fall )?-clock_path (?:-rise |-fall )?(\S+) \[get_clocks \{(.+)\}\]$} $line -> value names]} {
    session_fail "unread limit line: $line"
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}

# Every clock with a source needs a limit
set clocks {}
foreach clock [all_clocks] {
  if {![llength [get_property $clock sources]]} continue
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    session_fail "clock $name has no clock-path slew limit (set_max_transition -clock_path) in mode $mode"
  }
  lappend clocks $clock
  puts [format "clock slew: %s limit %g ps, as the constraints set it" $name [dict get $limits $name]]
}
if {![llength $clocks]} {
  session_fail "mode $mode has no clock with a source"
}

# Name a pin's place in the tree
proc pin_kind {pin} {
  set cell [get_lib_cells -quiet -of_objects [$pin instance]]
  if {$cell in {"" NULL}} {
    return port
  }
  set cell [get_name $cell]
  set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
  if {[string match "fakeram*" $cell]} {
    return "macro $cell"
  }
  if {[llength [get_pins -quiet -of_objects [$pin instance] -filter "name =~ Q*"]]} {
    return "register $cell"
  }
  return "$side $cell"
}

# Every pin that a clock reaches through buffers, inverters, multiplexers and
# gates, from its source to the clock pins of registers, latches and SRAMs
proc tree_pins {clock} {
  set found {}
  set nets {}
  foreach source [get_property $clock sources] {
    dict set found [get_full_name $source] $source
    lappend nets [get_nets -quiet [get_full_name $source]]
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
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

# Take each pin's tightest limit among the clocks that reach it
set judged {}
foreach clock $clocks {
  set name [get_name $clock]
  set limit [dict get $limits $name]
  set pins [tree_pins $clock]
  puts "clock slew: [dict size $pins] pins on the tree of $name"
  dict for {pin_name pin} $pins {
    if {![dict exists $judged $pin_name] || $limit < [lindex [dict get $judged $pin_name] 1]} {
      dict set judged $pin_name [list $pin $limit $name]
    }
  }
}

# Measure the worst transition of each pin, rising or falling
set rows {}
set unmeasured 0
dict for {pin_name entry} $judged {
  lassign $entry pin limit name
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    incr unmeasured
    if {$unmeasured <= $shown} {
      puts "clock slew: no slew at $pin_name"
    }
    continue
  }
  lappend rows [list $slew $limit $pin_name $name $pin]
}
if {$unmeasured} {
  session_fail "$unmeasured tree pins have no slew"
}
set rows [lsort -real -decreasing -index 0 $rows]

# Print the worst pins of each clock and every pin over its limit
foreach clock $clocks {
  set name [get_name $clock]
  set count 0
  foreach row $rows {
    lassign $row slew limit pin_name clock_name pin
    if {$clock_name ne $name} continue
    if {[incr count] > $shown} break
    puts [format "clock slew: %-8s %6.1f ps, limit %g ps, at %s (%s)" $name $slew $limit $pin_name [pin_kind $pin]]
  }
}
set over 0
foreach row $rows {
  lassign $row slew limit pin_name clock_name pin
  if {$slew <= $limit} continue
  if {[incr over] <= 2 * $shown} {
    puts [format "clock slew: %s %.1f ps over the limit of %g ps (%.1f ps, %s, %s)" \
      $pin_name [expr {$slew - $limit}] $limit $slew $clock_name [pin_kind $pin]]
  }
}
lassign [lindex $rows 0] slew limit pin_name
puts [format "clock slew: %d tree pins in mode %s at %s, worst %.1f ps at %s, %d over their limit" \
  [llength $rows] $mode $corner $slew $pin_name $over]
if {$over} {
  puts "clock slew: FAIL in mode $mode at $corner"
  exit 1
}
puts "clock slew: PASS in mode $mode at $corner"
