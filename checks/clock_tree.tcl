# Clock insertion and skew across the hierarchy

source [file join [file dirname [info script]] timing_session.tcl]

# Limits in ps
set core_clock $::env(CHECK_CORE_CLOCK)
set core_insertion_limit $::env(CHECK_CORE_INSERTION)
set core_skew_limit $::env(CHECK_CORE_SKEW)
set word_clocks $::env(CHECK_WORD_CLOCKS)
set word_pin $::env(CHECK_WORD_PIN)
set word_insertion_limit $::env(CHECK_WORD_INSERTION)
set word_skew_limit $::env(CHECK_WORD_SKEW)
set judge_insertion [expr {$corner in $::env(CHECK_INSERTION_CORNERS)}]

# Arrival in ps of a clock's rising edge at a pin, midway between early and
# late, as the sign-off's mean arrival counts it; empty where it does not arrive
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# The group of a register: the partition copy that holds it, or the top
proc group_of {pin copies} {
  set name [get_full_name $pin]
  foreach copy $copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return $::env(CHECK_TOP)
}

# Arrivals at every flop of a clock, the SRAMs left out, as {group {pin time}}
proc flop_arrivals {clock copies} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match "fakeram*" $cell]} continue
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict set found [group_of $pin $copies] [get_full_name $pin] $time
    }
  }
  return $found
}

# Print a group's spread and return {count earliest latest latest_pin}
proc spread {label times} {
  set earliest Inf
  set latest -Inf
  set latest_pin ""
  dict for {pin time} $times {
    set earliest [expr {min($earliest, $time)}]
    if {$time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  puts [format "clock tree: %-24s %6d flops, arrival %7.1f to %7.1f ps" $label [dict size $times] $earliest $latest]
  list [dict size $times] $earliest $latest $latest_pin
}

set failures 0
proc judge {label value limit} {
  set verdict [expr {$value <= $limit ? "meets" : "MISSES"}]
  puts [format "clock tree: %s %.1f ps, limit %g ps, %s (%s)" $label $value $limit $verdict $::corner]
  if {$value > $limit} {
    incr ::failures
  }
}

# Core clock: every flop of the top and of each copy, from the block's pin
set core [flop_arrivals $core_clock $copies]
if {![dict size $core]} {
  session_fail "$core_clock reaches no flop"
}
set all {}
foreach group [lsort [dict keys $core]] {
  spread "$core_clock $group" [dict get $core $group]
  set all [dict merge $all [dict get $core $group]]
}
lassign [spread "$core_clock all" $all] count earliest latest latest_pin
puts "clock tree: latest $core_clock flop $latest_pin"
if {$judge_insertion} {
  judge "$core_clock insertion" $latest $core_insertion_limit
} else {
  puts [format "clock tree: %s insertion %.1f ps, judged at %s only" $core_clock $latest $::env(CHECK_INSERTION_CORNERS)]
}
judge "$core_clock skew across partitions and top" [expr {$latest - $earliest}] $core_skew_limit

# Word clocks: each partition's flops, from its word clock pin
foreach clock $word_clocks copy [expr {[llength $copies] ? $copies : [list ""]}] {
  set times [flop_arrivals $clock $copies]
  set group [expr {$copy eq "" ? $::env(CHECK_TOP) : $copy}]
  if {![dict exists $times $group]} {
    session_fail "$clock reaches no flop in $group"
  }
  set pin_name [expr {$copy eq "" ? $word_pin : "$copy/$word_pin"}]

  # Take the pin's arrival at the first cells behind it
  set pin_time ""
  set net [get_nets -quiet $pin_name]
  if {$net eq ""} {
    session_fail "no net $pin_name"
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] ne "input"} continue
    set time [clock_arrival $load $clock]
    if {$time ne "" && ($pin_time eq "" || $time < $pin_time)} {
      set pin_time $time
    }
  }
  if {$pin_time eq ""} {
    session_fail "$clock does not arrive at $pin_name"
  }
  lassign [spread "$clock $group" [dict get $times $group]] count earliest latest latest_pin
  puts [format "clock tree: %s at %s %.1f ps, latest flop %s" $clock $pin_name $pin_time $latest_pin]
  if {$judge_insertion} {
    judge "$clock insertion from $pin_name" [expr {$latest - $pin_time}] $word_insertion_limit
  } else {
    puts [format "clock tree: %s insertion from %s %.1f ps, judged at %s only" $clock $pin_name \
      [expr {$latest - $pin_time}] $::env(CHECK_INSERTION_CORNERS)]
  }
  judge "$clock skew" [expr {$latest - $earliest}] $word_skew_limit
}

if {$failures} {
  puts "clock tree: FAIL at $corner, $failures figures over their limits"
  exit 1
}
puts "clock tree: PASS at $corner"
