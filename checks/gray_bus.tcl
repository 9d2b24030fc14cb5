# Gray pointer bus delay and spread

source [file join [file dirname [info script]] timing_session.tcl]

set source_pattern $::env(CHECK_GRAY_FROM)
set sink_pattern $::env(CHECK_GRAY_TO)
set delay_limit $::env(CHECK_GRAY_DELAY)
set spread_limit $::env(CHECK_GRAY_SPREAD)

# Latest or earliest arrival in ps at a pin of data that a clock launched, or
# of the clock's rising edge at a clock pin
proc arrival {pin clock side {edges {rise fall}}} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge $edges {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> name] || $name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# The Gray flop behind a data pin, through buffers and inverters only
proc gray_source {pin is_source} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set owner [$driver instance]
    if {[dict exists $is_source [get_full_name $owner]]} {
      return [get_full_name $owner]
    }
    set cell [get_name [get_lib_cells -of_objects $owner]]
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return ""
    }
    set pin [get_pins -of_objects $owner -filter "direction == input"]
  }
  return ""
}

# The bus that an instance belongs to: its partition copy
proc bus_of {name} {
  expr {[string first / $name] < 0 ? "lmr_mod" : [lindex [split $name /] 0]}
}

set sources [get_cells -quiet -hierarchical $source_pattern]
set sinks [get_cells -quiet -hierarchical $sink_pattern]
puts "gray bus: [llength $sources] flops match $source_pattern, [llength $sinks] match $sink_pattern"
if {![llength $sources] || ![llength $sinks]} {
  session_fail "no Gray pointer bus found by name"
}

# Follow each first synchronizer stage back to its one Gray source flop
set is_source {}
foreach cell $sources {
  dict set is_source [get_full_name $cell] 1
}
set buses {}
foreach sink $sinks {
  set sink_name [get_full_name $sink]
  set data [get_pins -quiet $sink_name/D]
  if {$data eq ""} {
    session_fail "$sink_name has no data pin D"
  }
  set launcher [gray_source $data $is_source]
  if {$launcher eq ""} {
    session_fail "$sink_name is fed by none of the Gray flops"
  }
  set clock_pin [get_pins $launcher/CLK]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]

  # Time from the launching edge at the source flop to the synchronizer input
  set launch [arrival $clock_pin $clock max rise]
  set late [arrival $data $clock max]
  set early [arrival $data $clock min]
  if {$launch eq "" || $late eq "" || $early eq ""} {
    session_fail "no arrival of $clock from $launcher at $sink_name"
  }
  dict lappend buses [bus_of $sink_name] [list $launcher $sink_name [expr {$late - $launch}] $early $late]
}

# Write each bit and bus to the report fragment, when one is asked for
set report ""
if {[env_or_empty CHECK_GRAY_REPORT] ne ""} {
  set report [open $::env(CHECK_GRAY_REPORT) w]
  puts $report "session $::env(CHECK_TOP) $corner"
}

set failures 0
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set longest 0
  set earliest Inf
  set latest -Inf
  foreach bit $bits {
    lassign $bit launcher sink delay early late
    puts [format "gray bus: %s bit %-60s %6.1f ps" $bus $sink $delay]
    if {$report ne ""} {
      puts $report [format "bit %s %s %s %.1f %.1f %.1f" $bus $launcher $sink $delay $early $late]
    }
    set longest [expr {max($longest, $delay)}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set spread [expr {$latest - $earliest}]
  set verdict [expr {$longest <= $delay_limit && $spread <= $spread_limit ? "meets" : "MISSES"}]
  puts [format "gray bus: %s at %s, %d bits, delay %.1f ps (limit %g), spread %.1f ps (limit %g), %s" \
    $bus $corner [llength $bits] $longest $delay_limit $spread $spread_limit $verdict]
  if {$report ne ""} {
    puts $report [format "bus %s %d %.1f %.1f %s" $bus [llength $bits] $longest $spread $verdict]
  }
  if {$verdict ne "meets"} {
    incr failures
  }
}
if {$report ne ""} {
  puts $report "limits $delay_limit $spread_limit"
  close $report
}

if {$failures} {
  puts "gray bus: FAIL at $corner, $failures buses over their limits"
  exit 1
}
puts "gray bus: PASS at $corner, [dict size $buses] buses"
