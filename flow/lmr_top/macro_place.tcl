# lmr_top partition and SRAM placement

source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [::top::block]
set plan [::top::die_plan]
set core [$block getCoreArea]
set core_x0 [::top::microns [$core xMin]]
set core_y0 [::top::microns [$core yMin]]
set mod_w [dict get $plan mod_w]
set mod_h [dict get $plan mod_h]

# Keep macro origins on the site grid and on the M5 and M4 track pitches, so that the
# partitions' and SRAMs' pins stay on the top level's tracks
set x_grid 0.432
set y_grid 2.16

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [::top::dbu $x] [::top::dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-12s %-18s at %8.3f %8.3f %s" [$inst getName] \
          [[$inst getMaster] getName] $x $y $orient]
}

# Centre of the pins of a partition master matching pattern, in the master's frame
proc pin_centre_x {master pattern} {
  set total 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [::top::microns [expr {$total / $count}]]
}

# Place the partitions in a row along the south edge, module 0 at the west, each under its
# PHY module
set mod_y [::top::snap_up [expr {$core_y0 + $::top::south_strip}] $::top::row]
set mod_x {}
foreach inst [::top::partitions] {
  set k [::top::module_of $inst]
  set x [::top::snap_up [expr {$core_x0 + [dict get $plan west] + $k * ($mod_w + $::top::channel)}] $x_grid]
  place_fixed $inst $x $mod_y R0
  lappend mod_x $x
}

# Place each module's history and count SRAMs above its partition, facing each other: the
# history SRAM mirrored so that its pins look east, the count SRAM with its pins to the west,
# and both engines between them. The pair stands over the partition's drain and flag pins.
set sram_y [::top::snap_up [expr {$mod_y + $mod_h + $::top::mid_strip}] $y_grid]
foreach k {0 1 2 3} {
  set mod [lindex [::top::partitions] $k]
  set hist [::top::sram hist $k]
  set count [::top::sram count $k]
  set hist_w [::top::microns [[$hist getMaster] getWidth]]
  set count_w [::top::microns [[$count getMaster] getWidth]]
  set pair_w [expr {$hist_w + $::top::engine_gap + $count_w}]

  set column_x0 [lindex $mod_x $k]
  set column_x1 [expr {$column_x0 + $mod_w}]
  set centre ""
  foreach pattern {acc_* flag_lanes*} {
    set x [pin_centre_x [$mod getMaster] $pattern]
    if {$x ne ""} {
      lappend centre $x
    }
  }
  if {[llength $centre] == 0} {
    set centre [expr {$column_x1 - $pair_w / 2.0}]
  } else {
    set centre [expr {$column_x0 + ([tcl::mathop::+ {*}$centre] / [llength $centre])}]
  }
  set pair_x0 [expr {min(max($centre - $pair_w / 2.0, $column_x0), $column_x1 - $pair_w)}]
  set hist_x [::top::snap $pair_x0 $x_grid]
  set count_x [::top::snap [expr {$hist_x + $hist_w + $::top::engine_gap}] $x_grid]
  place_fixed $hist $hist_x $sram_y MY
  place_fixed $count $count_x $sram_y R0
}

# Block M1 to M5 over the partitions, so that top-level wires cross them on M6 and M7 only.
# The obstructions stop short of the north and south edges, where the partition pins are.
set pin_depth 1.0
foreach inst [::top::partitions] {
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4 M5} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    odb::dbObstruction_create $block $layer [$box xMin] \
      [expr {[$box yMin] + [::top::dbu $pin_depth]}] [$box xMax] \
      [expr {[$box yMax] - [::top::dbu $pin_depth]}]
  }
}
