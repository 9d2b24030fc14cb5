# lmr_top before global placement

source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [::top::block]
set core [$block getCoreArea]
set core_x0 [::top::microns [$core xMin]]
set core_x1 [::top::microns [$core xMax]]
set core_y1 [::top::microns [$core yMax]]
set die_w [::top::microns [[$block getDieArea] xMax]]

# Units that sit in the west region beside their west-edge pins, by instance name
set west_units {u_sched u_repair u_ring u_sb_rx u_sb_tx u_regs}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Register that drives net, through buffers and inverters
proc register_driving {net} {
  for {set hops 0} {$hops < 8} {incr hops} {
    set iterm [output_iterm $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![is_repeater $master]} {
      return ""
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Loads of net, looking through buffers
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc make_region {name boxes insts} {
  set block [::top::block]
  set insts [lsort -unique $insts]
  if {[llength $insts] == 0} {
    puts "Region $name: no instances"
    return
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign [lmap v $box { ::top::snap $v $::top::site }] x0 y0 x1 y1
    set y0 [expr {$::top::core_margin + [::top::snap [expr {$y0 - $::top::core_margin}] $::top::row]}]
    set y1 [expr {$::top::core_margin + [::top::snap [expr {$y1 - $::top::core_margin}] $::top::row]}]
    odb::dbBox_create $region [::top::dbu $x0] [::top::dbu $y0] [::top::dbu $x1] [::top::dbu $y1]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  # Taps and end caps inside the boxes join the group too, since rows inside a region
  # belong to its group alone
  set block_boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $block_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        lappend insts $inst
        break
      }
    }
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %-16s %5d instances in %d boxes, %.0f um2" $name [llength $insts] \
          [llength $boxes] $area]
}

# Cut the boxes of others out of a horizontal band x0..x1, y0..y1
proc band_without {x0 y0 x1 y1 others} {
  set pieces [list [list $x0 $x1]]
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if {$ox1 <= $a || $ox0 >= $b} {
        lappend next $piece
        continue
      }
      if {$ox0 > $a} {
        lappend next [list $a $ox0]
      }
      if {$ox1 < $b} {
        lappend next [list $ox1 $b]
      }
    }
    set pieces $next
  }
  return [lmap piece $pieces { list [lindex $piece 0] $y0 [lindex $piece 1] $y1 }]
}

# Buffer every port now, so that each port buffer can join the region of its logic. The
# buffers are held until global placement has placed them, since the placement step removes
# all other buffers first.
set port_buffer [dict create]
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      dict set port_buffer [$bterm getName] $inst
      $inst setDoNotTouch 1
    }
  }
}
puts "Port buffers: [dict size $port_buffer]"

# Drive the scan clock from a strong port buffer and keep repairs off its net. In mode func it
# is no clock and would be buffered as data; in mode shift it feeds both clock muxes at the
# clock root and the partitions' scan clock pins, which must see it through one stage alike.
set scan_buffer [dict get $port_buffer scan_clk]
$scan_buffer setDoNotTouch 0
$scan_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
$scan_buffer setDoNotTouch 1
foreach iterm [$scan_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getNet] setDoNotTouch 1
  }
}

# Place the buffer of each PHY port between the port and the partition pin above it, in the
# rows under the partitions, and hold it there through global placement, which would spread
# the buffers out of the narrow strip. Neighbouring pins are 0.19 um apart, so the buffers take
# the strip's rows in turn.
set strip_rows [dict create]
set mod_box [[lindex [::top::partitions] 0] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$mod_box yMin] && [$box yMin] >= [$core yMin]} {
    dict lappend strip_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set row_ys [lsort -integer [dict keys $strip_rows]]
set phy_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(phy[0-3]_|wrst[0-3]_n$)} [$bterm getName]] && [dict exists $port_buffer [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend phy_ports [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set site_dbu [::top::dbu $::top::site]
set i 0
foreach entry [lsort -integer -index 1 $phy_ports] {
  lassign $entry name x
  set inst [dict get $port_buffer $name]
  set width [[$inst getMaster] getWidth]
  for {set try 0} {$try < [llength $row_ys]} {incr try} {
    set y [lindex $row_ys [expr {($i + $try) % [llength $row_ys]}]]
    set found 0
    foreach segment [dict get $strip_rows $y] {
      lassign $segment row_x0 row_x1 orient
      set at [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_dbu) * $site_dbu}]
      if {$at >= $row_x0 && $at + $width <= $row_x1} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} continue
  $inst setOrient $orient
  $inst setLocation $at $y
  $inst setPlacementStatus FIRM
  incr i
}
puts "Port buffers: $i of [llength $phy_ports] PHY buffers placed in [llength $row_ys] rows under the partitions"

proc buffers_of {names} {
  upvar port_buffer port_buffer
  set found {}
  foreach name $names {
    if {[dict exists $port_buffer $name]} {
      lappend found [dict get $port_buffer $name]
    }
  }
  return $found
}

# Find the root clock gates on the core clock mux output, and the registers of their enables
set clock_root {}
set root_gates {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set mux [$iterm getInst]
  lappend clock_root $mux
  foreach output [$mux getITerms] {
    if {![$output isOutputSignal]} continue
    foreach load [loads_through_buffers [$output getNet]] {
      set inst [$load getInst]
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend root_gates $inst
      }
    }
  }
}
foreach gate $root_gates {
  lappend clock_root $gate
  set enable [register_driving [[$gate findITerm ENA] getNet]]
  if {$enable ne ""} {
    lappend clock_root $enable
  }
}
puts "Clock root: [llength $root_gates] root gates"

# The core reset synchronizer stands next to its pin, and the flit framing registers next
# to theirs, both beside the clock root
foreach iterm [loads_through_buffers [[$block findBTerm core_rst_n] getNet]] {
  lappend clock_root [$iterm getInst]
}

# The ring clock mux stands at the clock root too. In mode shift scan_clk then reaches the core
# and ring trees from one point, so the two trees start together; in mode func the ring clock
# comes the longer way, which its 5 ns period and its mean-arrival port budgets absorb.
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  lappend clock_root [$iterm getInst]
}
foreach name {flit_valid flit_start} {
  set register [register_driving [[$block findBTerm $name] getNet]]
  if {$register ne ""} {
    lappend clock_root $register
  }
}
lappend clock_root {*}[buffers_of {core_rst_n flit_valid flit_start}]

# Place the clock root at the centre of the north edge
set centre [expr {$die_w / 2.0}]
set root_box [list [expr {$centre - 15.0}] [expr {$core_y1 - $::top::north_strip}] \
                [expr {$centre + 15.0}] $core_y1]
make_region clock_root [list $root_box] $clock_root

# Keep the flit band clear of the clock root and of each SRAM pair with its engines
set keep_clear [list $root_box]
foreach k {0 1 2 3} {
  set hist [[::top::sram hist $k] getBBox]
  set count [[::top::sram count $k] getBBox]
  lappend keep_clear [list [::top::microns [$hist xMin]] [::top::microns [$hist yMin]] \
                        [::top::microns [$count xMax]] [expr {[::top::microns [$count yMax]] + $::top::halo}]]
}

# Place each module's flit output registers and port buffers along the north edge over its
# partition
set flit_band 8.1
foreach mod [::top::partitions] {
  set k [::top::module_of $mod]
  set members {}
  set ports {}
  for {set i [expr {256 * $k}]} {$i < 256 * ($k + 1)} {incr i} {
    lappend ports "flit_data\[$i\]"
  }
  foreach port $ports {
    set register [register_driving [[$block findBTerm $port] getNet]]
    if {$register ne ""} {
      lappend members $register
    }
  }
  lappend members {*}[buffers_of $ports]
  set box [$mod getBBox]
  make_region flit_$k [band_without [::top::microns [$box xMin]] [expr {$core_y1 - $flit_band}] \
                         [::top::microns [$box xMax]] $core_y1 $keep_clear] $members
}

# Loads of a register's output, through buffers and inverters
proc register_loads {register} {
  set loads {}
  foreach output [$register getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set queue [list [$output getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[llength [$net getBTerms]]} {
        lappend loads port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
          foreach next [$inst getITerms] {
            if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
              lappend queue [$next getNet]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
  }
  return $loads
}

# Place each module's edge registers at its partition's north edge, over the span of the pins
# they serve: the repair-select slice (the registers of rmp_sel), the count engine's lane
# select (acc_lane, which the partition needs 325 ps ahead of its clock at SS; left free, one
# such register was placed 300 um west of its partition), the command and status slices
# (u_cfg_sliceK, u_status_sliceK) and any other register that feeds that partition alone, such
# as its registered core reset
set slice_width 30.0
foreach mod [::top::partitions] {
  set k [::top::module_of $mod]
  set registers {}
  set xs {}
  foreach iterm [$mod getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set register [register_driving [$iterm getNet]]
    if {$register eq "" || [lsearch -exact $registers $register] >= 0} continue
    set own [regexp {^(rmp_sel|acc_lane)} [[$iterm getMTerm] getName]]
    if {!$own} {
      set own 1
      foreach load [register_loads $register] {
        if {$load eq "port" || [$load getInst] ne $mod} {
          set own 0
          break
        }
      }
    }
    if {!$own} continue
    lappend registers $register
    set pin [$iterm getBBox]
    lappend xs [::top::microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  }
  foreach inst [$block getInsts] {
    if {[regexp "^u_(cfg|status)_slice${k}\[./\]" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $xs] == 0} continue
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set middle [expr {($x0 + $x1) / 2.0}]
  set half [expr {max($x1 - $x0, $slice_width) / 2.0}]
  set top [::top::microns [[$mod getBBox] yMax]]
  make_region partition_edge_$k [list [list [expr {$middle - $half}] $top \
                                           [expr {$middle + $half}] [expr {$top + $::top::mid_strip}]]] $registers
}

# Place the scheduler, repair, ring node and sideband logic in the west region, with the
# buffers of the west-edge ports and the ring clock and reset cells
set plan [::top::die_plan]
set west_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  foreach unit $west_units {
    if {[regexp "^${unit}(\[./\]|\$)" [$inst getName]]} {
      lappend west_insts $inst
      break
    }
  }
}
set west_x1 [expr {$core_x0 + [dict get $plan west]}]
set west_ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMax] <= [::top::dbu 1.0]} {
    lappend west_ports [$bterm getName]
  }
}
lappend west_insts {*}[buffers_of $west_ports]
foreach iterm [loads_through_buffers [[$block findBTerm ring_rst_n] getNet]] {
  lappend west_insts [$iterm getInst]
}
make_region west [list [list $core_x0 [::top::microns [$core yMin]] $west_x1 $core_y1]] $west_insts
