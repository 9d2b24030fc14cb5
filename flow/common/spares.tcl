# Spare cell clusters

# The spare flops' clocks are tied low with their other inputs, so that they
# load no leaf of the tree. A change that takes one connects its CLK to the
# nearest leaf net of its clock.

set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]

namespace eval ::spares {}

proc ::spares::microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::spares::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::spares::setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "spares: $name is not set"
  }
  return $default
}

# Intersect two sorted lists of disjoint intervals
proc ::spares::intersect {first second} {
  set result {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] a0 a1
    lassign [lindex $second $j] b0 b1
    set low [expr {max($a0, $b0)}]
    set high [expr {min($a1, $b1)}]
    if {$low <= $high} {
      lappend result [list $low $high]
    }
    if {$a1 < $b1} {
      incr i
    } else {
      incr j
    }
  }
  return $result
}

# Cut the intervals of cuts out of a sorted list of intervals
proc ::spares::subtract {intervals cuts} {
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    set next {}
    foreach interval $intervals {
      lassign $interval a b
      if {$c1 <= $a || $c0 >= $b} {
        lappend next $interval
        continue
      }
      if {$c0 > $a} {
        lappend next [list $a $c0]
      }
      if {$c1 < $b} {
        lappend next [list $c1 $b]
      }
    }
    set intervals $next
  }
  return $intervals
}

# Read the settings
set suffix [::spares::setting LMR_SPARE_FLAVOUR]
set contents {}
foreach entry [::spares::setting LMR_SPARE_CELLS] {
  lassign [split $entry :] kind cell count
  set master [$db findMaster $cell$suffix]
  if {$master eq "NULL"} {
    error "spares: no cell $cell$suffix"
  }
  lappend contents [list $kind $master $count]
}
lassign [split [::spares::setting LMR_SPARE_TIE] :] tie_kind tie_cell
set tie_master [$db findMaster $tie_cell$suffix]
if {$tie_master eq "NULL"} {
  error "spares: no cell $tie_cell$suffix"
}
set cluster_rows [::spares::setting LMR_SPARE_ROWS 3]
set pitch [::spares::setting LMR_SPARE_PITCH]
set reach [::spares::setting LMR_SPARE_REACH]
set dense_pitch [::spares::setting LMR_SPARE_DENSE_PITCH 0]
set macro_halo [::spares::dbu [::spares::setting LMR_SPARE_MACRO_HALO 0]]

# Sum the cell area, fill, taps and macros aside
set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set cell_area [expr {$cell_area + [::spares::microns [$master getWidth]] * [::spares::microns [$master getHeight]]}]
  if {[$master isSequential]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts [format "Spare cells: %s holds %.1f um2 of cells (fill, taps and macros aside) and %d registers" \
        $level $cell_area [llength $registers]]

# Pack one cluster into its rows, widest cells first, each into the
# shortest row so far
set members {}
foreach entry $contents {
  lassign $entry kind master count
  for {set n 1} {$n <= $count} {incr n} {
    lappend members [list ${kind}_$n $master [$master getWidth]]
  }
}
lappend members [list $tie_kind $tie_master [$tie_master getWidth]]
set row_members [lrepeat $cluster_rows {}]
set row_widths [lrepeat $cluster_rows 0]
foreach member [lsort -integer -decreasing -index 2 $members] {
  set shortest 0
  for {set r 1} {$r < $cluster_rows} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
      set shortest $r
    }
  }
  lset row_members $shortest [concat [lindex $row_members $shortest] [list $member]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $member 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_area 0.0
foreach member $members {
  set master [lindex $member 1]
  set cluster_area [expr {$cluster_area + [::spares::microns [$master getWidth]] * [::spares::microns [$master getHeight]]}]
}
puts [format "Spare cells: a cluster holds %d cells, %.3f um2, in %d rows of up to %.2f um" \
        [llength $members] $cluster_area $cluster_rows [::spares::microns $cluster_width]]

# Collect the rows by index from the core's lower edge
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set origin_x [$core xMin]
set origin_y [$core yMin]
set free [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $origin_y) / $row_height}]
  dict lappend free $index [list [$box xMin] [$box xMax]]
  dict set orients $index [$row getOrient]
}
dict for {index intervals} $free {
  dict set free $index [lsort -integer -index 0 $intervals]
}

# Block macros with their halos, placement blockages and every fixed cell
# (taps, held port buffers)
set cuts [dict create]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo 0
    foreach pattern [::spares::setting LMR_SPARE_HALO_MASTERS *] {
      if {[string match $pattern [$master getName]]} {
        set halo $macro_halo
      }
    }
    set inst_halo [$inst getHalo]
    if {$inst_halo ne "NULL"} {
      set halo [expr {max($halo, [$inst_halo xMin], [$inst_halo yMin], [$inst_halo xMax], [$inst_halo yMax])}]
    }
    set rect [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    continue
  }
  lassign $rect x0 y0 x1 y1
  for {set index [expr {max(0, ($y0 - $origin_y) / $row_height)}]} \
      {$origin_y + $index * $row_height < $y1} {incr index} {
    if {$origin_y + ($index + 1) * $row_height <= $y0} continue
    dict lappend cuts $index [list $x0 $x1]
  }
  incr blocked
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set index [expr {max(0, ([$box yMin] - $origin_y) / $row_height)}]} \
      {$origin_y + $index * $row_height < [$box yMax]} {incr index} {
    dict lappend cuts $index [list [$box xMin] [$box xMax]]
  }
  incr blocked
}

# Split the rows at the edges of placement regions, so that a spare lies
# wholly inside a region, and joins its group, or wholly outside it
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set index [expr {max(0, ([$box yMin] - $origin_y) / $row_height)}]} \
        {$origin_y + $index * $row_height < [$box yMax]} {incr index} {
      dict lappend cuts $index [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
    }
  }
}
dict for {index intervals} $free {
  if {[dict exists $cuts $index]} {
    dict set free $index [::spares::subtract $intervals [dict get $cuts $index]]
  }
}
puts "Spare cells: [dict size $free] rows, $blocked macros, blockages and fixed cells kept clear, [llength $regions] region boxes"

# Find the dense area: a named region's boxes, or the middle 90% of the
# cells that match the patterns, which leaves out a few strays
set dense {}
if {[info exists ::env(LMR_SPARE_DENSE_REGION)] && $::env(LMR_SPARE_DENSE_REGION) ne ""} {
  set region [$block findRegion $::env(LMR_SPARE_DENSE_REGION)]
  if {$region eq "NULL"} {
    error "spares: no region $::env(LMR_SPARE_DENSE_REGION)"
  }
  set xs {}
  set ys {}
  foreach box [$region getBoundaries] {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set dense [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set dense_source "region $::env(LMR_SPARE_DENSE_REGION)"
} elseif {[info exists ::env(LMR_SPARE_DENSE_CELLS)] && $::env(LMR_SPARE_DENSE_CELLS) ne ""} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(LMR_SPARE_DENSE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    error "spares: no cell matches $::env(LMR_SPARE_DENSE_CELLS)"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count)}]
  set dense [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  set dense_source "$count cells of $::env(LMR_SPARE_DENSE_CELLS)"
}

# Cut an area into tiles of about the given pitch, one cluster a tile
proc ::spares::tiles {x0 y0 x1 y1 pitch} {
  set pitch [::spares::dbu $pitch]
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set lines [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  set tiles {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend tiles [list [expr {$x0 + ($x1 - $x0) * $i / $columns}] [expr {$y0 + ($y1 - $y0) * $j / $lines}] \
                       [expr {$x0 + ($x1 - $x0) * ($i + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $lines}]]
    }
  }
  return $tiles
}

proc ::spares::inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Lay the grid at the level's pitch over the core. The tiles whose centres
# lie in the dense area are laid again at the dense pitch, which leaves no
# gap between the two grids.
set tiles {}
set dense_tiles {}
foreach tile [::spares::tiles [$core xMin] [$core yMin] [$core xMax] [$core yMax] $pitch] {
  lassign $tile x0 y0 x1 y1
  if {[llength $dense] && [::spares::inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $dense]} {
    lappend dense_tiles $tile
  } else {
    lappend tiles $tile
  }
}
set core_tiles [llength $tiles]
if {[llength $dense_tiles]} {
  set area [list [tcl::mathfunc::min {*}[lmap tile $dense_tiles { lindex $tile 0 }]] \
              [tcl::mathfunc::min {*}[lmap tile $dense_tiles { lindex $tile 1 }]] \
              [tcl::mathfunc::max {*}[lmap tile $dense_tiles { lindex $tile 2 }]] \
              [tcl::mathfunc::max {*}[lmap tile $dense_tiles { lindex $tile 3 }]]]
  lappend tiles {*}[::spares::tiles {*}$area $dense_pitch]
  puts [format "Spare cells: dense area %.1f,%.1f to %.1f,%.1f um, over %s, at a pitch of %.1f um" \
          {*}[lmap value $area { ::spares::microns $value }] $dense_source $dense_pitch]
}
puts [format "Spare cells: %d tiles at a pitch of %.1f um, %d in the dense area" \
        [llength $tiles] $pitch [expr {[llength $tiles] - $core_tiles}]]

# Place a cluster in each tile that holds a register, at the free spot
# nearest the middle of the box around the tile's registers, which keeps the
# farthest of them closer than their mean place would. The rows of a cluster
# share their left edge.
set clusters {}
set joined [dict create]
set no_register 0
set no_room 0
set added 0
set retries [dict create]
set last_far ""
set last_distance 0
set last_count 0
set digits 2
set queue $tiles
while {1} {
  if {![llength $queue]} {

    # Add a cluster around the register farthest from every cluster, until
    # each lies within the reach along x plus y
    set far ""
    set far_distance 0
    foreach register $registers {
      lassign $register name x y
      set nearest ""
      foreach cluster $clusters {
        set distance [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq "" || $nearest > $far_distance} {
        set far_distance [expr {$nearest eq "" ? 1e12 : $nearest}]
        set far $register
      }
    }
    if {$far_distance <= [::spares::dbu $reach] || $added >= 200} break
    lassign $far name x y

    # Stop once a cluster beside the same register has brought it no closer
    if {$name eq $last_far && $far_distance >= $last_distance && [llength $clusters] > $last_count} break
    set last_far $name
    set last_distance $far_distance
    set last_count [llength $clusters]

    # A box at the reach around the register, aimed at the middle of the
    # registers in it. Where that failed for the same register, the box had
    # no free spot in its rows, so widen it and aim at the register itself
    dict incr retries $name
    set tries [dict get $retries $name]
    set half [::spares::dbu [expr {$reach / 2.0 * $tries}]]
    set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    if {$tries > 1} {
      lappend box $x $y
    }
    set queue [list $box]
    incr added
    puts [format "Spare cells: %s at %.1f,%.1f um lies %.1f um from the nearest cluster, one more cluster beside it" \
            $name [::spares::microns $x] [::spares::microns $y] [::spares::microns $far_distance]]
  }
  set tile [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lassign $tile x0 y0 x1 y1
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name x y
    if {[::spares::inside $x $y $tile]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    incr no_register
    continue
  }

  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {[llength $tile] == 6} {
    lassign [lrange $tile 4 5] centre_x centre_y
  }
  set best ""
  set best_cost ""
  set first_index [expr {int(ceil(double($y0 - $origin_y) / $row_height))}]
  set last_index [expr {($y1 - $origin_y) / $row_height - $cluster_rows}]
  for {set index $first_index} {$index <= $last_index} {incr index} {
    set span [list [list $x0 [expr {$x1 - $cluster_width}]]]
    for {set r 0} {$r < $cluster_rows && [llength $span]} {incr r} {
      set row [expr {$index + $r}]
      if {![dict exists $free $row]} {
        set span {}
        break
      }
      set width [lindex $row_widths $r]
      set starts {}
      foreach interval [dict get $free $row] {
        lassign $interval a b
        set a [expr {$origin_x + int(ceil(double($a - $origin_x) / $site_width)) * $site_width}]
        set b [expr {$origin_x + int(floor(double($b - $width - $origin_x) / $site_width)) * $site_width}]
        if {$a <= $b} {
          lappend starts [list $a $b]
        }
      }
      set span [::spares::intersect $span $starts]
    }
    set y [expr {$origin_y + $index * $row_height}]
    set wanted_x [expr {$centre_x - $cluster_width / 2}]
    foreach interval $span {
      lassign $interval a b
      set x [expr {$origin_x + int(floor(double(min(max($wanted_x, $a), $b) - $origin_x) / $site_width)) * $site_width}]
      if {$x < $a} {
        set x [expr {$x + $site_width}]
      }
      if {$x > $b} continue
      set cost [expr {abs($x + $cluster_width / 2 - $centre_x) + abs($y + $cluster_rows * $row_height / 2 - $centre_y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    incr no_room
    continue
  }

  # Create the cluster's cells and its tie net
  lassign $best x index
  set name [format "c%0${digits}d" [llength $clusters]]
  set tie_net [odb::dbNet_create $block "spare_${name}_tie"]
  set cells {}
  for {set r 0} {$r < $cluster_rows} {incr r} {
    set row [expr {$index + $r}]
    set y [expr {$origin_y + $row * $row_height}]
    set at $x
    foreach member [lindex $row_members $r] {
      lassign $member kind master width
      set inst [odb::dbInst_create $block $master "spare_${name}_$kind"]
      $inst setOrient [dict get $orients $row]
      $inst setLocation $at $y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$master eq $tie_master && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      # Keep repair from sizing, buffering or removing the spare gates; the
      # flops stay free, since the tree builder stops at a held flop
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      incr at $width
    }
    dict set free $row [::spares::subtract [dict get $free $row] [list [list $x $at]]]
  }
  $tie_net setDoNotTouch 1

  # Join a region's group where the cells lie in one of its boxes
  foreach inst $cells {
    set box [$inst getBBox]
    foreach entry $regions {
      lassign $entry region bx0 by0 bx1 by1
      if {[$box xMin] >= $bx0 && [$box xMax] <= $bx1 && [$box yMin] >= $by0 && [$box yMax] <= $by1} {
        set groups [$region getGroups]
        if {![llength $groups]} {
          error "spares: region [$region getName] has no group for [$inst getName]"
        }
        [lindex $groups 0] addInst $inst
        dict incr joined [$region getName]
        break
      }
    }
  }
  lappend clusters [list $name [expr {$x + $cluster_width / 2}] [expr {$origin_y + $index * $row_height + $cluster_rows * $row_height / 2}]]
}
global_connect
puts "Spare cells: [llength $clusters] clusters placed, $added of them beside a register out of reach, $no_register tiles without registers left empty, $no_room tiles without room"
dict for {region count} $joined {
  puts "Spare cells: $count cells in region $region join its group"
}
if {![llength $clusters]} {
  error "spares: no cluster was placed"
}

# Measure each register's distance along x plus y to the nearest cluster's centre
set worst 0.0
set worst_register ""
foreach register $registers {
  lassign $register name x y
  set nearest ""
  foreach cluster $clusters {
    set distance [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register $name
  }
}
set worst [::spares::microns $worst]
puts [format "Spare cells: farthest register %s, %.1f um from a cluster along x plus y (reach %.1f um)" $worst_register $worst $reach]

# Report the level's spares
set kinds {}
foreach entry $contents {
  lassign $entry kind master count
  lappend kinds "$kind [expr {$count * [llength $clusters]}]"
}
lappend kinds "$tie_kind [llength $clusters]"
set spare_area [expr {$cluster_area * [llength $clusters]}]
puts [format "spares: %s %d clusters, %d cells (%s), %.1f um2, %.2f%% of %.1f um2 of cells, worst register %.1f um (reach %.1f)" \
        $level [llength $clusters] [expr {[llength $members] * [llength $clusters]}] [join $kinds ", "] \
        $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $worst $reach]
if {$worst > $reach} {
  error [format "spares: register %s is %.1f um from the nearest cluster, beyond the reach of %.1f um" \
           $worst_register $worst $reach]
}
