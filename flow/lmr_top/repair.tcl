# lmr_top after the clock tree

source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [::top::block]

proc is_clock_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Nets of the tree below net, through its buffers and inverters
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_repeater $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Nets of the tree that drive registers
proc leaf_nets {nets} {
  set leaves {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Nearest net of a list by its driver, and the distance in microns
proc nearest_net {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set at [net_driver_location $net]
    if {$at eq ""} continue
    lassign $at nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best [::top::microns $best_distance]]
}

# Net that drives the driver of net, one level up the tree
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

# Location in database units of a net's driver
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no driver"
}

# Output net of the one repeater that net drives
proc repeater_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  error "no repeater on net [$net getName]"
}

# New buffer between net from and a new net of the same name, at x y
proc add_buffer {name from x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Move pins from their net to another
proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Drive pins from a source net through repeaters about 60 um apart on the line from the
# source's driver to the pins, which keeps each wire within the 80 ps clock-path transition
# limit
proc repeat_to {source pins stem} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [driver_location $source] x0 y0
  set x1 0.0
  set y1 0.0
  foreach pin $pins {
    set box [$pin getBBox]
    set x1 [expr {$x1 + [$box xMin] / double([llength $pins])}]
    set y1 [expr {$y1 + [$box yMin] / double([llength $pins])}]
  }
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (60.0 * $dbu))}]
  set previous $source
  for {set i 1} {$i <= $count} {incr i} {
    set f [expr {$i / double($count + 1)}]
    set previous [add_buffer ${stem}_$i $previous [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
  }
  move_pins $pins $previous
  return $count
}

# Drive a pin from a source net through repeaters at the given fractions of the line from the
# source's driver to the pin
proc branch_to {source pin stem fractions} {
  lassign [driver_location $source] x0 y0
  set box [$pin getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set previous $source
  set i 0
  foreach f $fractions {
    set previous [add_buffer ${stem}_$i $previous [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    incr i
  }
  move_pins [list $pin] $previous
}

# Hang each SRAM clock pin on the register tree of its own branch, through a buffer of its own
# at the pin, since the pin's 25 fF would slow the tree net that it joined. The buffer is fed two
# levels above the nearest leaf of the branch, so the SRAM is clocked about one buffer ahead of
# the registers around it: that meets most of its 50 ps input hold without hold buffers and
# costs nothing on its own read-to-write loop.
set taps {}
foreach entry $::top_sram_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nets [tree_nets [$block findNet $net_name]]
  lassign [nearest_net [leaf_nets $nets] $px $py] net distance
  if {$net eq ""} {
    lassign [nearest_net $nets $px $py] net distance
  }
  foreach level {1 2} {
    set parent [parent_net $net]
    if {$parent eq "" || [lsearch -exact $nets $parent] < 0} break
    set net $parent
  }
  lappend taps [list $inst $net $distance [::top::microns $px] [::top::microns $py]]
}
foreach tap $taps {
  lassign $tap inst net distance x y
  set name [$inst getName]
  set stem [string map {. _} $name]
  # A feed longer than 40 um gets a repeater half way, which keeps the wire to the pin's
  # buffer within the 80 ps clock-path transition limit
  set dbu [$block getDbUnitsPerMicron]
  lassign [driver_location $net] x0 y0
  set feed_length [expr {(abs($x * $dbu - $x0) + abs($y * $dbu - $y0)) / double($dbu)}]
  set feed $net
  if {$feed_length > 40.0} {
    set feed [add_buffer ${stem}_clk_feed $net [expr {($x0 + $x * $dbu) / 2.0}] [expr {($y0 + $y * $dbu) / 2.0}]]
  }
  [$inst findITerm clk] connect $feed
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [list "$name/clk"] \
    -location [list $x $y] -buffer_name ${stem}_clk -net_name ${stem}_clk_net
  puts [format "Clock tree: %s clock from %s through a buffer at the pin (nearest leaf %.1f um, feed %.1f um%s)" \
          $name [$net getName] $distance $feed_length [expr {$feed eq $net ? "" : ", with a repeater half way"}]]
}

# Fractions of the line from a net's driver to a pin at which repeaters stand: one beside the
# driver, then one at least every spacing microns, so that the wire between two of them keeps
# within the clock-path transition limit at the slow corner
proc spaced_fractions {source pin spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [driver_location $source] x0 y0
  set box [$pin getBBox]
  set length [expr {(abs([$box xMin] - $x0) + abs([$box yMin] - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / $spacing))}]
  set fractions [list 0.02]
  for {set i 1} {$i < $count} {incr i} {
    lappend fractions [expr {double($i) / $count}]
  }
  return $fractions
}

# Hang the partitions' root clock gates on the net that the tree's root buffer drives, ahead
# of every branch, so that each partition's own insertion brings its registers level with the
# top's. Each gate moves onto its partition's clock pin, since a gate cell drives no long wire,
# and gets a branch of its own: a repeater beside the root buffer, which keeps the root net
# short, and strong repeaters about 60 um apart, which hold the branch within the 80 ps
# clock-path transition limit without slower buffers added by the repair.
foreach entry $::top_partition_gates {
  lassign $entry name net_name partition_name
  set root_net [repeater_output [$block findNet $net_name]]
  set gate [$block findInst $name]
  set partition [$block findInst $partition_name]
  set pin [[$partition findITerm core_clk] getBBox]
  $gate setLocation [$pin xMin] [expr {[[$partition getBBox] yMax] + [$block getDbUnitsPerMicron]}]
  set fractions [spaced_fractions $root_net [$gate findITerm CLK] 60.0]
  branch_to $root_net [$gate findITerm CLK] [string map {. _} $name]_clock $fractions
  puts "Clock tree: $name clocked from the root net [$root_net getName] through [llength $fractions] repeaters"
}

# Drive the scan clock from its port buffer through repeaters to the two clock muxes at the
# clock root, which stay on one net so that the core and ring trees start together in mode
# shift. The port buffer alone left up to a nanosecond of slew at the far pins.
proc mux_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match AO22* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}
# Follow the port's buffers (the port buffer, and any that an earlier repair put ahead of it)
# to the net that reaches the multiplexers
set scan_net [[$block findBTerm scan_clk] getNet]
for {set depth 0} {[llength [mux_inputs $scan_net]] == 0} {incr depth} {
  if {$depth == 4} {
    error "no clock multiplexer within four buffers of the scan clock port"
  }
  set scan_net [repeater_output $scan_net]
}
$scan_net setDoNotTouch 0
set mux_pins [mux_inputs $scan_net]
if {[llength $mux_pins] != 2} {
  error "the scan clock reaches [llength $mux_pins] clock multiplexers, not the two clock roots"
}
set count [repeat_to $scan_net $mux_pins scan_clock_root]

# Daisy-chain the partitions' scan clock pins from the port buffer's net, west to east, with
# repeaters at most about 60 um apart for the 80 ps clock-path limit and one beside each pin
set previous $scan_net
set chained 0
foreach partition [::top::partitions] {
  set pin [$partition findITerm scan_clk]
  [$pin getNet] setDoNotTouch 0
  set stem scan_clock_[string map {. _} [$partition getName]]
  set fractions [spaced_fractions $previous $pin 60.0]
  lappend fractions 1.0
  branch_to $previous $pin $stem [lrange $fractions 1 end]
  set previous [$pin getNet]
  incr chained [expr {[llength $fractions] - 1}]
}
$scan_net setDoNotTouch 1
global_connect
puts "Clock tree: scan clock to [llength $mux_pins] clock muxes through $count repeaters, and to the partitions through a chain of $chained"

# Repair slew on the scan enable and test mode nets, which the modes' case analysis hides from
# the repairs that follow
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Read the constraints again now that the tree stands, so that the port budgets count from the
# registers' mean clock arrival, in both modes
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/modes.tcl
report_clock_latency
report_clock_skew

# Repair setup and hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -max_buffer_percent 40 -warn_on_max_buffer_count

# Repair slew on the scan enable and test mode nets once more, since the timing repair buffers
# them blind to their limits under the modes' case analysis. Keep 30% of each slew limit in
# hand: these nets are not repaired again after routing, which added up to 45%.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 30
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports {scan_en test_mode}]
}
set_mode func

# Give every repeater on those nets at least the drive of an x4 cell. A weak
# inverter that the timing repair left there drove 164 um and broke the slew
# limit by 0.2 ns after routing, where these nets are not repaired again.
set upsized 0
foreach port {scan_en test_mode} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_repeater $inst]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF)x(1|2|3)(f?)_(ASAP7_75t_\w+)$} $master -> kind size fast flavour]} {
        set stronger [[ord::get_db] findMaster ${kind}x4${fast}_$flavour]
        if {$stronger eq "NULL"} {
          set stronger [[ord::get_db] findMaster ${kind}x4_$flavour]
        }
        if {$stronger ne "NULL" && ![$inst isDoNotTouch]} {
          $inst swapMaster $stronger
          incr upsized
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "Repair: $upsized repeaters on the scan enable and test mode nets raised to x4"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
