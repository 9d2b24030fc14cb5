# Integrator check of the hand-off views

# The flat role times the final layout through the hierarchy and writes the
# port slacks; the block role loads the block's LEF and Liberty in a wrapper,
# as an integrator would, and compares its port slacks with the flat ones.

proc views_fail {message} {
  puts "views check: FAIL, $message"
  exit 1
}

set role $::env(VIEW_CHECK_ROLE)
set corner $::env(VIEW_CHECK_CORNER)
set mode $::env(VIEW_CHECK_MODE)

# Port delays of the written constraints, each referred to the clock's edge at
# its port. A budget with a reference pin counts from the mean of the early
# and late clock arrival at that pin: an input's delay grows by it, and an
# output's shrinks, since the outside register is clocked that much later.
proc port_delays {path} {
  set found {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay (.*)$} \
      $line -> kind value clock side rest]} {
      continue
    }
    set reference ""
    if {[regexp {^-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $rest -> reference rest]} {
    }
    if {![regexp {^\[get_ports \{([^\}]+)\}\]$} $rest -> ports]} {
      views_fail "unparsed port delay in $path: $line"
    }
    lappend found [list $kind $value $clock $side $reference $ports]
  }
  close $file
  if {![llength $found]} {
    views_fail "no port delay in $path"
  }
  return $found
}

proc clock_arrival {pin clock} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> name] && $name eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    views_fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Setup and hold slack of the worst path through each port that has a port
# delay: INF where the port's net reaches no pin, whose slack this timer
# reports from the port delay alone
proc port_slacks {path ports} {
  set out [open $path w]
  set timed 0
  foreach name [lsort -unique $ports] {
    set port [get_ports $name]
    set net [get_nets -quiet $name]
    set loaded [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
    foreach side {max min} {
      set slack($side) INF
      if {$loaded} {
        set value [get_property $port slack_$side]
        if {[string is double -strict $value] && ![string match -nocase "*inf*" $value]} {
          set slack($side) $value
        }
      }
    }
    puts $out "$name $slack(max) $slack(min)"
    if {$slack(max) ne "INF"} {
      incr timed
    }
  }
  close $out
  return $timed
}

if {$role eq "flat"} {
  # Time the layout flat, then refer each port delay to its clock port and
  # write them as the context of both sessions
  source [file join [file dirname [info script]] timing_session.tcl]
  set ports {}
  set context [open $::env(VIEW_CONTEXT) w]
  puts $context "# Port delays of lmr_top in mode $mode at $corner, each referred to its clock's edge at the port"
  set latency {}
  foreach delay [port_delays $::env(VIEW_FULL_SDC)] {
    lassign $delay kind value clock side reference names
    set extra 0.0
    if {$reference ne ""} {
      if {![dict exists $latency $reference]} {
        set pin [get_pins $reference]
        dict set latency $reference [clock_arrival $pin $clock]
        puts [format "views check: reference %s of %s at %.1f ps" $reference $clock [dict get $latency $reference]]
      }
      set extra [dict get $latency $reference]
    }
    if {$kind eq "output"} {
      set extra [expr {-$extra}]
    }
    puts $context [format "set_%s_delay %.2f -clock %s -%s -add_delay \[get_ports {%s}\]" \
      $kind [expr {$value + $extra}] $clock $side $names]
    foreach port [get_ports $names] {
      lappend ports [get_full_name $port]
    }
  }
  close $context

  # Replace the written delays by the referred ones, so that both sessions
  # read the same numbers
  foreach delay [port_delays $::env(VIEW_FULL_SDC)] {
    lassign $delay kind value clock side reference names
    unset_${kind}_delay -clock [get_clocks $clock] -$side [get_ports $names]
  }
  source $::env(VIEW_CONTEXT)

  set timed [port_slacks $::env(VIEW_SLACKS) $ports]
  puts "views check: flat timing in mode $mode at $corner, [llength [lsort -unique $ports]] ports with a delay, $timed with a setup path"
  puts "views check: PASS flat reference in mode $mode at $corner"
  exit 0
}

# Block role: the technology, the block's abstract and its model at one corner
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
set master [[ord::get_db] findMaster lmr_top]
if {$master eq "NULL"} {
  views_fail "$::env(VIEW_LEF) has no macro lmr_top"
}

# Pins of the abstract: layer and shape of each, in microns
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies $name [$term getSigType]
    continue
  }
  set shapes {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins $name [lsort $shapes]
}
if {[lsort [dict keys $supplies]] ne {VDD VSS} || [dict get $supplies VDD] ne "POWER" || [dict get $supplies VSS] ne "GROUND"} {
  views_fail "the abstract's supply pins are [dict keys $supplies], not VDD (power) and VSS (ground)"
}
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} {
    views_fail "the abstract has no obstruction on $layer"
  }
}

# Pins of the final layout, from its DEF, in the same units
set def_pins {}
set file [open $::env(VIEW_DEF)]
set in_pins 0
set name ""
set shapes {}
set layer_boxes {}
while {[gets $file line] >= 0} {
  if {!$in_pins} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units] && $def_units != $units} {
      views_fail "the DEF counts $def_units units a micron, the abstract $units"
    }
    set in_pins [regexp {^PINS } $line]
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) } $line -> next]} {
    set name $next
    set special [string match "*SPECIAL*" $line]
    set layer_boxes {}
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend layer_boxes [list $layer $x0 $y0 $x1 $y1]
  }
  if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> kind x y orient]} {
    if {$orient ne "N"} {
      views_fail "pin $name of the DEF is placed in orientation $orient, which this check does not read"
    }
    if {!$special} {
      foreach box $layer_boxes {
        lassign $box layer x0 y0 x1 y1
        dict lappend def_pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
    set layer_boxes {}
  }
}
close $file
if {![dict size $def_pins]} {
  views_fail "no pins read from $::env(VIEW_DEF)"
}

# Each pin as in the layout, on its layer, at the outline's edge
set moved 0
foreach name [lsort [dict keys $def_pins]] {
  if {![dict exists $lef_pins $name]} {
    views_fail "pin $name of the layout is missing from the abstract"
  }
  set expected [lsort [dict get $def_pins $name]]
  set found [dict get $lef_pins $name]
  if {$expected ne $found} {
    puts "views check: pin $name is $found in the abstract, $expected in the layout"
    incr moved
    continue
  }
  set on_edge 0
  foreach box $found {
    lassign $box layer x0 y0 x1 y1
    if {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    puts "views check: pin $name does not reach the outline's edge"
    incr moved
  }
}
if {$moved} {
  views_fail "pin shapes moved or off the edge: $moved pins differ from the layout"
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} {
    views_fail "pin $name of the abstract is not in the layout"
  }
}
puts "views check: [dict size $def_pins] pins of the abstract as in the layout, on its edges; supplies VDD and VSS; obstructions on M1 to M7"

# Wrap the block with ports straight to its pins
set model [lindex [get_lib_cells */lmr_top] 0]
if {$model eq ""} {
  views_fail "$::env(VIEW_LIB) has no cell lmr_top"
}
set buses {}
set bus_direction {}
foreach name [dict keys $lef_pins] {
  set port [get_lib_pins -quiet [get_name $model]/$name]
  if {$port eq ""} {
    views_fail "pin $name of the abstract is not in the Liberty"
  }
  set direction [get_property $port direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
foreach port [get_lib_pins -of_objects $model] {
  set name [get_name $port]
  if {![dict exists $lef_pins $name] && ![dict exists $buses $name]} {
    views_fail "pin $name of the Liberty is not in the abstract"
  }
}
set wrapper $::env(VIEW_WRAPPER)
set out [open $wrapper w]
puts $out "// Generated by checks/views_check.tcl: lmr_top with every port straight to a pin"
puts $out "module lmr_top_wrapper ("
set declarations {}
set connections {}
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  set direction [expr {[dict get $bus_direction $bus] eq "output" ? "output" : "input"}]
  lappend declarations "  $direction $range$bus"
  lappend connections "    .$bus\($bus\)"
}
puts $out "[join $declarations ",\n"]\n);"
puts $out "  lmr_top u_block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design lmr_top_wrapper

# Clocks, loads and mode of the written constraints, then the port delays of the flat session
source $::env(VIEW_BLOCK_SDC)
source $::env(VIEW_CONTEXT)

# Compare each port's slack with the flat one
set ports {}
set reference {}
set file [open $::env(VIEW_REFERENCE)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    dict set reference [lindex $line 0] [lrange $line 1 2]
    lappend ports [lindex $line 0]
  }
}
close $file
if {![llength $ports]} {
  views_fail "no flat slacks in $::env(VIEW_REFERENCE)"
}
port_slacks $::env(VIEW_SLACKS) $ports
# The views may be more optimistic than flat timing by VIEW_OPTIMISTIC ps at
# most, and more pessimistic by VIEW_PESSIMISTIC ps at most
set optimistic $::env(VIEW_OPTIMISTIC)
set pessimistic $::env(VIEW_PESSIMISTIC)
set compared 0
set over 0
set worst [dict create max 0.0 min 0.0]
set worst_port [dict create max "" min ""]
set above [dict create max 0.0 min 0.0]
set file [open $::env(VIEW_SLACKS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line name block(max) block(min)
  lassign [dict get $reference $name] flat(max) flat(min)
  foreach side {max min} {
    if {$flat($side) eq "INF" && $block($side) eq "INF"} continue
    if {$flat($side) eq "INF" || $block($side) eq "INF"} {
      puts "views check: $name has [expr {$side eq "max" ? "setup" : "hold"}] slack $flat($side) flat and $block($side) by the views"
      incr over
      continue
    }
    incr compared
    set difference [expr {$block($side) - $flat($side)}]
    dict set above $side [expr {max([dict get $above $side], $difference)}]
    if {abs($difference) > abs([dict get $worst $side])} {
      dict set worst $side $difference
      dict set worst_port $side $name
    }
    if {$difference > $optimistic || $difference < -$pessimistic} {
      if {$over < 10} {
        puts [format "views check: %s %s slack %.1f ps by the views, %.1f ps flat" $name \
          [expr {$side eq "max" ? "setup" : "hold"}] $block($side) $flat($side)]
      }
      incr over
    }
  }
}
close $file
# Worst flat slack of each interface, for the integration notes
set interfaces {}
dict for {name slacks} $reference {
  regsub -all {\[\d+\]} $name "" group
  if {[regexp {^(phy|wclk|wrst)\d} $group]} {
    regsub {\d} $group "K" group
  }
  foreach side {max min} value $slacks {
    if {$value eq "INF"} continue
    if {![dict exists $interfaces $group $side] || $value < [dict get $interfaces $group $side]} {
      dict set interfaces $group $side $value
    }
  }
}
foreach group [lsort [dict keys $interfaces]] {
  set setup [expr {[dict exists $interfaces $group max] ? [format %.1f [dict get $interfaces $group max]] : "none"}]
  set hold [expr {[dict exists $interfaces $group min] ? [format %.1f [dict get $interfaces $group min]] : "none"}]
  puts "views check: interface $group at $corner in mode $mode, worst flat slack setup $setup ps, hold $hold ps"
}

foreach side {max min} {
  puts [format "views check: %s at %s in mode %s, largest difference %.1f ps (views less flat) at %s, views at most %.1f ps above flat" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner $mode [dict get $worst $side] [dict get $worst_port $side] \
    [dict get $above $side]]
}
if {$over} {
  puts "views check: FAIL at $corner in mode $mode, $over of $compared port slacks more than $optimistic ps above or $pessimistic ps below flat timing"
  exit 1
}
puts "views check: PASS at $corner in mode $mode, $compared port slacks from $optimistic ps above to $pessimistic ps below flat timing"
