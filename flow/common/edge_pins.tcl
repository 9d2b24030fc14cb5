# Pins in order along one edge

# Expand name[from..to] into bit names, in the order given
proc bus_bits {name from to} {
  set bits {}
  set step [expr {$from <= $to ? 1 : -1}]
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Track positions of a layer across the given direction, in microns
proc track_positions {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "edge pins: layer $layer_name has no tracks"
  }
  set dbu [$block getDbUnitsPerMicron]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap c $coordinates { expr {double($c) / $dbu} }]
}

# Nearest free track at or beyond a position, searching outward
proc take_track {tracks_var used_var position} {
  upvar $tracks_var tracks $used_var used
  set count [llength $tracks]
  set low 0
  set high [expr {$count - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $position} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach index [list [expr {$low + $offset}] [expr {$low - $offset}]] {
      if {$index < 0 || $index >= $count} continue
      if {![info exists used($index)]} {
        set used($index) 1
        return [lindex $tracks $index]
      }
    }
  }
  error "edge pins: no free track near $position"
}

# Place pins on a horizontal edge (south or north). The centre pin goes to
# the middle of the edge, the west list evenly to its left in the order
# given (first pin at the west end) and the east list evenly to its right.
# Neighbouring pins alternate between the given vertical layers.
proc place_edge_pins {edge west centre east layers {margin 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {double([$die xMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y [expr {$edge eq "south" ? double([$die yMin]) / $dbu : double([$die yMax]) / $dbu}]
  set middle [expr {($x0 + $x1) / 2.0}]

  foreach layer $layers {
    set tracks($layer) [track_positions $layer x]
  }

  set plan {}
  if {$centre ne ""} {
    lappend plan [list $centre $middle [lindex $layers end]]
  }
  set count [llength $west]
  set step [expr {($middle - $x0 - $margin) / ($count + 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lappend plan [list [lindex $west $i] [expr {$x0 + $margin + $step * ($i + 1)}] $layer]
  }
  set count [llength $east]
  set step [expr {($x1 - $margin - $middle) / ($count + 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lappend plan [list [lindex $east $i] [expr {$middle + $step * ($i + 1)}] $layer]
  }

  set placed {}
  foreach entry $plan {
    lassign $entry name x layer
    if {[$block findBTerm $name] eq "NULL"} {
      error "edge pins: no port $name"
    }
    set track_list $tracks($layer)
    set x [take_track track_list used_$layer $x]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
  }
  puts "edge pins: [llength $placed] pins on the $edge edge"
  return $placed
}

# Stop if a signal port has no pin
proc check_all_pins_placed {placed} {
  foreach name $placed {
    set done($name) 1
  }
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![info exists done([$bterm getName])]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "edge pins: no place for [llength $missing] ports, such as [lrange $missing 0 4]"
  }
}
