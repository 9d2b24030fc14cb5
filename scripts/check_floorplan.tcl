# Floorplan and scan targets of a placed block

# The layout is CHECK_DB, or CHECK_DEF with CHECK_LEFS; CHECK_TARGETS names
# the level's targets and CHECK_MAX_ROUTING_LAYER the flow's setting
set failures 0
set checked 0
proc fail {text} {
  global failures
  puts "check_floorplan: FAIL $text"
  incr failures
}
proc pass {text} {
  global checked
  puts "check_floorplan: ok   $text"
  incr checked
}

# Read the layout
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
source $::env(CHECK_TARGETS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check_floorplan: [$block getName] against $::env(CHECK_TARGETS)"

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization: cells, taps and macros over the core, fill and decap aside
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set fill 0
  foreach pattern $target(fill_cells) {
    if {[string match $pattern [$master getName]]} {
      set fill 1
    }
  }
  if {$fill} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set text [format "utilization %.1f%% (target %.0f%% within %.0f)" $utilization $target(utilization) $target(utilization_tolerance)]
if {abs($utilization - $target(utilization)) <= $target(utilization_tolerance)} {
  pass $text
} else {
  fail $text
}

# Aspect ratio of the core
set aspect [expr {double([$core dx]) / [$core dy]}]
set text [format "aspect %.2f (target %.1f within %.2f), core %.2f x %.2f um" \
  $aspect $target(aspect) $target(aspect_tolerance) [microns [$core dx]] [microns [$core dy]]]
if {abs($aspect - $target(aspect)) <= $target(aspect_tolerance)} {
  pass $text
} else {
  fail $text
}

# Routing layers: the flow's setting and every wire and pin in the database
set top_layer [[$tech findLayer $target(max_layer)] getRoutingLevel]
set flow_layer [$tech findLayer $::env(CHECK_MAX_ROUTING_LAYER)]
if {$flow_layer eq "NULL" || [$flow_layer getRoutingLevel] > $top_layer} {
  fail "the flow routes up to $::env(CHECK_MAX_ROUTING_LAYER), above $target(max_layer)"
} else {
  pass "the flow routes up to $::env(CHECK_MAX_ROUTING_LAYER) (at most $target(max_layer))"
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
      incr high_wires
      break
    }
  }
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        incr high_pins
      }
    }
  }
}
if {$high_wires || $high_pins} {
  fail "$high_wires nets and $high_pins pin shapes above $target(max_layer)"
} else {
  pass "no wire or pin above $target(max_layer)"
}

# Pin sides and layers, and the clock pins at the middle of their edge
set die [$block getDieArea]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side} $target(pin_sides) {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_side "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y - [$die yMin] < [$die yMax] - $y ? "south" : "north"}]
  if {min($x - [$die xMin], [$die xMax] - $x) < min($y - [$die yMin], [$die yMax] - $y)} {
    set side [expr {$x - [$die xMin] < [$die xMax] - $x ? "west" : "east"}]
  }
  if {$side ne $want} {
    lappend wrong_side "$name ($side, not $want)"
  }
  if {[[$box getTechLayer] getName] ni $target(pin_layers)} {
    lappend wrong_layer "$name ([[$box getTechLayer] getName])"
  }
  set pin_x($name) [microns $x]
}
if {[llength $wrong_side]} {
  fail "[llength $wrong_side] pins on the wrong side, such as [lrange $wrong_side 0 2]"
} else {
  pass "every pin on its side"
}
if {[llength $wrong_layer]} {
  fail "[llength $wrong_layer] pins off the layers $target(pin_layers), such as [lrange $wrong_layer 0 2]"
} else {
  pass "every pin on $target(pin_layers)"
}
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach name $target(centre_pins) {
  if {![info exists pin_x($name)]} {
    fail "no pin $name"
  } elseif {abs($pin_x($name) - $middle) > $target(centre_tolerance)} {
    fail [format "%s at x = %.2f um, not at the middle (%.2f)" $name $pin_x($name) $middle]
  } else {
    pass [format "%s at the middle of its edge (%.2f um)" $name $pin_x($name)]
  }
}

# Macros: orientation and keep-out around each
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni $target(macro_orientations)} {
    fail "macro [$inst getName] in [$inst getOrient], not one of $target(macro_orientations)"
  }
  set box [$inst getBBox]
  set halo [expr {int($target(macro_halo) * $dbu)}]
  set crowded 0
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] - $halo && [$other_box xMin] < [$box xMax] + $halo &&
        [$other_box yMax] > [$box yMin] - $halo && [$other_box yMin] < [$box yMax] + $halo} {
      incr crowded
    }
  }
  if {$crowded} {
    fail "$crowded cells inside the $target(macro_halo) um keep-out of macro [$inst getName]"
  }
}
if {$macros} {
  pass "$macros macros checked for orientation and keep-out"
} else {
  pass "no macros, so orientation and keep-outs do not apply"
}

# Scan chains: follow each from its input port to its output port
proc single_path_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}
proc next_in_chain {net out_name} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return "end"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[single_path_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return ""
}
proc clock_port_of {iterm ports} {
  set seen {}
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $ports} {
        return [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set sequential [[$inst getMaster] isSequential]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {$sequential && [[$input getMTerm] getName] ne "CLK"} continue
        lappend queue [$input getNet]
      }
    }
  }
  return ""
}

set trees {}
set expected {}
foreach {port count} $target(scan_chains) {
  lappend trees $port
  for {set i 0} {$i < $count} {incr i} {
    lappend expected $port
  }
}
set failures_before_chains $failures
set found 0
set lengths {}
for {set chain 0} {$chain < [llength $expected]} {incr chain} {
  set in_port [$block findBTerm "$target(scan_in)\[$chain\]"]
  set out_name "$target(scan_out)\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain: no net at $target(scan_in)\[$chain\]"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set chain_trees {}
  set last ""
  while {1} {
    set next [next_in_chain $net $out_name]
    if {$next eq "end"} break
    if {$next eq "" || $length > 100000} {
      fail "chain $chain breaks after $length flops"
      set length -1
      break
    }
    incr length
    set last $next
    set tree [clock_port_of [$next findITerm CLK] $trees]
    if {$tree ni $chain_trees} {
      lappend chain_trees $tree
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$next getName] drives nothing"
      set length -1
      break
    }
  }
  if {$length <= 0} continue
  incr found
  lappend lengths $length
  if {[llength $chain_trees] != 1 || [lindex $chain_trees 0] ne [lindex $expected $chain]} {
    fail "chain $chain runs on the trees {$chain_trees}, not on [lindex $expected $chain] alone"
  }
  if {[string match $target(first_stage) [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
if {$found != [llength $expected]} {
  fail "$found chains found, [llength $expected] expected"
} elseif {$failures == $failures_before_chains} {
  pass "[llength $expected] chains, each in one clock tree, [join $lengths /] flops"
}
foreach {port count} $target(scan_chains) {
  set tree_lengths {}
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    if {[lindex $expected $chain] eq $port} {
      lappend tree_lengths [lindex $lengths $chain]
    }
  }
  if {[llength $tree_lengths] && [tcl::mathfunc::max {*}$tree_lengths] - [tcl::mathfunc::min {*}$tree_lengths] > 1} {
    fail "chains on $port are not balanced: $tree_lengths"
  }
}

puts "check_floorplan: $checked passed, $failures failed"
if {$failures} {
  exit 1
}
