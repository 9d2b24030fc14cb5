# Hold cuts in mode shift against the scan chains

# Pass a command to the timer as a plain list. The timer parses its caller's
# command text to find the constraint's line, and fails on {*}.
proc timer_call {command arguments} {
  uplevel #0 [linsert $arguments 0 $command]
}

# Hold back every cut that removes hold checks while the constraints are read,
# so that the session times once with and once without them
set hold_cuts {}
rename ::set_false_path ::timer_false_path
proc ::set_false_path {args} {
  if {"-setup" in $args} {
    timer_call ::timer_false_path $args
  } else {
    lappend ::hold_cuts $args
  }
}

# Count multicycle paths, whose hold checks this proof does not follow
set multicycle_paths 0
rename ::set_multicycle_path ::timer_multicycle_path
proc ::set_multicycle_path {args} {
  incr ::multicycle_paths
  timer_call ::timer_multicycle_path $args
}

source [file join [file dirname [info script]] timing_session.tcl]

proc proof_fail {message} {
  puts "shift hold: FAIL $::env(CHECK_TOP), $message"
  exit 1
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc is_port {object} {
  set type [sta::object_type $object]
  expr {$type eq "Port" || ($type eq "Pin" && [get_property $object is_port])}
}

set scan_enable [expr {[info exists ::env(CHECK_SCAN_ENABLE)] ? $::env(CHECK_SCAN_ENABLE) : "scan_en"}]
if {[get_ports -quiet $scan_enable] eq ""} {
  proof_fail "no port $scan_enable"
}
if {![llength $hold_cuts]} {
  proof_fail "the constraints remove no hold check"
}
if {$multicycle_paths} {
  proof_fail "the constraints set $multicycle_paths multicycle paths, which this check does not read"
}

# Sort the registers: scan flops have a scan input, the rest are plain
set scan_flops {}
set plain_registers {}
foreach cell [all_registers -cells] {
  if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name==SI"] ne ""} {
    dict set scan_flops [get_full_name $cell] 1
  } else {
    dict set plain_registers [get_full_name $cell] 1
  }
}
progress "[dict size $scan_flops] scan flops, [dict size $plain_registers] other registers"

# Name each synchronizer by the path of its first stage, meta
set first_stage_name {^(.*)\.meta(\[[0-9]+\])?(\$.*)?$}
set synchronizers {}
dict for {name unused} $plain_registers {
  if {[regexp $first_stage_name $name -> prefix]} {
    dict set synchronizers $prefix 1
  }
}

# Collect every pin that can end a hold or removal check, clocked or not,
# macros and clock gates included
set check_ends {}
foreach object [concat [sta::endpoints] [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
  dict set check_ends [get_full_name $object] $object
}
set async_ends {}
foreach pin [all_registers -async_pins] {
  dict set async_ends [get_full_name $pin] 1
}

# Check ends that a cut's start or through points reach
proc endpoints_reached {objects} {
  set starts {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Instance {
        lappend starts {*}[get_pins -of_objects $object -filter "direction==output"]
      }
      Pin {
        if {[get_property $object is_register_clock]} {
          lappend starts {*}[get_pins -of_objects [get_cells -of_objects $object] -filter "direction==output"]
        } else {
          lappend starts $object
        }
      }
      Port {
        lappend starts $object
      }
      default {
        proof_fail "a hold cut starts or passes at a [sta::object_type $object], which this check does not follow"
      }
    }
  }
  set reached {}
  if {[llength $starts]} {
    foreach end [get_fanout -from $starts -flat -trace_arcs all -endpoints_only] {
      dict set reached [get_full_name $end] 1
    }
  }
  return $reached
}

# Check ends that a cut names
proc endpoints_named {objects} {
  set named {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Instance {
        foreach pin [get_pins -of_objects $object] {
          if {[dict exists $::check_ends [get_full_name $pin]]} {
            dict set named [get_full_name $pin] 1
          }
        }
      }
      Pin - Port {
        if {[dict exists $::check_ends [get_full_name $object]]} {
          dict set named [get_full_name $object] 1
        }
      }
      default {
        proof_fail "a hold cut ends at a [sta::object_type $object], which this check does not follow"
      }
    }
  }
  return $named
}

# Find the pins that each cut covers from its own objects: the check ends it
# names, or every one, that its start and through points reach
set covered {}
set cut_index 0
foreach cut $hold_cuts {
  incr cut_index
  set within [expr {"-to" in $cut ? {} : $check_ends}]
  set reach_sets {}
  for {set i 0} {$i < [llength $cut]} {incr i} {
    set word [lindex $cut $i]
    switch -- $word {
      -hold {}
      -to {
        set within [endpoints_named [lindex $cut [incr i]]]
      }
      -from - -through {
        lappend reach_sets [endpoints_reached [lindex $cut [incr i]]]
      }
      default {
        proof_fail "hold cut $cut_index has '$word', which this check does not read"
      }
    }
  }
  set count 0
  dict for {name unused} $within {
    set inside 1
    foreach reached $reach_sets {
      if {![dict exists $reached $name]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      dict lappend covered $name $cut_index
      incr count
    }
  }
  progress "hold cut $cut_index covers $count pins"
}
if {![dict size $covered]} {
  proof_fail "the hold cuts cover no pin"
}

# Time with and without the cuts: each cut must remove every hold path that
# matches it, and no pin may lose its hold check outside the covered ones
proc timed_ends {cut} {
  set options [lsearch -all -inline -not -exact $cut -hold]
  set ends {}
  foreach path [find_timing_paths -path_delay min {*}$options -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return $ends
}

proc held_ends {} {
  set held {}
  dict for {name object} $::check_ends {
    if {[get_property $object slack_min] ne "INF"} {
      dict set held $name 1
    }
  }
  return $held
}

progress "timing without the hold cuts"
set held_before [held_ends]
set timed {}
foreach cut $hold_cuts {
  dict for {name unused} [timed_ends $cut] {
    dict set timed $name 1
    if {![dict exists $covered $name]} {
      proof_fail "the timer finds a hold path under a cut to $name, which the cuts' objects do not reach"
    }
  }
}

progress "timing with the hold cuts"
foreach cut $hold_cuts {
  timer_call ::timer_false_path $cut
}
set held_after [held_ends]
set cut_index 0
foreach cut $hold_cuts {
  incr cut_index
  set left [dict size [timed_ends $cut]]
  if {$left} {
    proof_fail "hold cut $cut_index leaves $left hold paths"
  }
}
dict for {name unused} $held_before {
  if {![dict exists $held_after $name] && ![dict exists $covered $name]} {
    proof_fail "$name loses its hold check outside the covered pins"
  }
}
puts "shift hold: [llength $hold_cuts] hold cuts cover [dict size $covered] pins, [dict size $timed] of them with a hold path in this session"

# Accept a scan flop whose scan enable comes from the port through buffers
# and inverters alone, which the layout's repair inserts in pairs, and is 1 in
# this mode, so has the port's own sense
set enable_verdicts {}
proc enable_fault {flop} {
  set pin [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name==SE"]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $::enable_verdicts $net]} {
    set fault ""
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      set fault "its scan enable is not 1 in this mode"
    }
    set starts [get_fanin -to $pin -flat -trace_arcs all -startpoints_only]
    if {[names $starts] ne [list $::scan_enable]} {
      set fault "its scan enable comes from [join [names $starts] {, }]"
    }
    foreach cell [get_fanin -to $pin -flat -trace_arcs all -only_cells] {
      if {[get_full_name $cell] in [list "" $flop]} continue
      set lib_cell [get_lib_cells -of_objects $cell]
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        set fault "its scan enable passes [get_full_name $cell] ([get_property $cell ref_name])"
      }
    }
    dict set ::enable_verdicts $net $fault
  }
  return [dict get $::enable_verdicts $net]
}

# Accept a synchronizer's first stage whose output reaches, through buffers
# and inverters, only data inputs of scan flops or of its own later stages
proc first_stage_fault {stage prefix} {
  set outputs [get_pins -of_objects [get_cells $stage] -filter "direction==output"]
  foreach pin [get_fanout -from $outputs -flat -trace_arcs all] {
    if {[is_port $pin]} {
      return "its output reaches port [get_full_name $pin]"
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name eq $stage || [get_property $pin direction] ne "input"} continue
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
    set lib_pin [get_property $pin lib_pin_name]
    if {[dict exists $::scan_flops $name] && $lib_pin eq "D"} {
      set fault [enable_fault $name]
      if {$fault ne ""} {
        return "its output reaches $name, and $fault"
      }
    } elseif {!([dict exists $::plain_registers $name] && $lib_pin eq "D"
                && [string first "$prefix." $name] == 0)} {
      return "its output reaches [get_full_name $pin] ([get_property $cell ref_name])"
    }
  }
  return ""
}

# Accept a reset input of a synchronizer stage when every path to it starts
# at a functional input port, which the tester holds in this mode
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[names [get_property $clock sources]]
}
proc held_reset_fault {pin} {
  foreach start [get_fanin -to $pin -flat -trace_arcs all -startpoints_only] {
    set name [get_full_name $start]
    if {![is_port $start] || [get_property $start direction] ne "input"} {
      return "it is reached from $name"
    }
    if {[string match scan_* $name] || $name eq $::scan_enable || $name in $::clock_sources} {
      return "it is reached from port $name"
    }
  }
  return ""
}

# Classify each covered pin
set classes {scan_data first_stage held_reset functional_output unclassified}
foreach class $classes {
  set tally($class) 0
}
set faults {}
dict for {name cuts} $covered {
  set object [dict get $check_ends $name]
  set class unclassified
  set fault ""
  if {[is_port $object]} {
    if {[string match scan_out* $name]} {
      set fault "scan output port"
    } else {
      set class functional_output
    }
  } else {
    set cell [get_full_name [get_cells -of_objects $object]]
    set lib_pin [get_property $object lib_pin_name]
    if {[dict exists $scan_flops $cell] && $lib_pin eq "D"} {
      set fault [enable_fault $cell]
      set class [expr {$fault eq "" ? "scan_data" : "unclassified"}]
    } elseif {[dict exists $scan_flops $cell]} {
      set fault "pin $lib_pin of scan flop $cell"
    } elseif {[dict exists $plain_registers $cell] && $lib_pin eq "D"
              && [regexp $first_stage_name $cell -> prefix]} {
      set fault [first_stage_fault $cell $prefix]
      set class [expr {$fault eq "" ? "first_stage" : "unclassified"}]
    } elseif {[dict exists $plain_registers $cell] && [dict exists $async_ends $name]
              && [regexp {^(.*)\.[^.]+$} $cell -> prefix] && [dict exists $synchronizers $prefix]} {
      set fault [held_reset_fault $object]
      set class [expr {$fault eq "" ? "held_reset" : "unclassified"}]
    } else {
      set fault "pin $lib_pin of [get_property [get_cells $cell] ref_name] $cell, which is neither a scan flop nor a synchronizer stage"
    }
  }
  incr tally($class)
  if {$class eq "unclassified"} {
    lappend faults "$name (hold cut [join $cuts {, }]): $fault"
  }
}

puts "shift hold: $tally(scan_data) data inputs of scan flops whose scan enable is $scan_enable"
puts "shift hold: $tally(first_stage) data inputs of synchronizer first stages that feed only scan flops and their own synchronizer"
puts "shift hold: $tally(held_reset) reset inputs of synchronizer stages, reached only from held functional inputs"
puts "shift hold: $tally(functional_output) functional output ports"
puts "shift hold: $tally(unclassified) pins unclassified"
foreach fault [lrange $faults 0 19] {
  puts "shift hold:   $fault"
}
if {[llength $faults] > 20} {
  puts "shift hold:   and [expr {[llength $faults] - 20}] more"
}

if {$tally(unclassified)} {
  proof_fail "$tally(unclassified) covered pins may carry shift data"
}
puts "shift hold: PASS $::env(CHECK_TOP) in mode $::env(CHECK_MODE)"
