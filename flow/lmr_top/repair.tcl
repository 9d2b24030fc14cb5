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

# Add inst to the group of the placement region that holds its location. The rows inside a
# region belong to its group alone, so a buffer left out of the group is legalized outside the
# region, far from where it was put.
proc join_region {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return [$region getName]
      }
    }
  }
  return ""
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
  join_region $buffer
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
# at the pin, since the pin's 25 fF would slow the tree net that it joined. The buffer is fed three
# levels above the nearest leaf of the branch, so the SRAM is clocked about one buffer ahead of
# the registers around it, the feed's repeater counted: that meets most of its 50 ps input hold
# without hold buffers and costs nothing on its own read-to-write loop. Fed two levels up, the
# count SRAMs took three hold buffers on the read-to-write loop's last stage (-41 ps at SS).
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
  foreach level {1 2 3} {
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
  # A feed longer than 40 um gets repeaters evenly along it, at most 60 um apart, which keeps
  # the wires to the pin's buffer within the 80 ps clock-path transition limit (one repeater
  # half way along a feed of 281 um read 85.9 ps at its input)
  set dbu [$block getDbUnitsPerMicron]
  lassign [driver_location $net] x0 y0
  set feed_length [expr {(abs($x * $dbu - $x0) + abs($y * $dbu - $y0)) / double($dbu)}]
  set repeaters 0
  if {$feed_length > 40.0} {
    set repeaters [expr {max(1, int(ceil($feed_length / 60.0)) - 1)}]
  }
  set feed $net
  for {set i 1} {$i <= $repeaters} {incr i} {
    set f [expr {double($i) / ($repeaters + 1)}]
    set feed [add_buffer ${stem}_clk_feed[expr {$i > 1 ? "_$i" : ""}] $feed \
                [expr {$x0 + $f * ($x * $dbu - $x0)}] [expr {$y0 + $f * ($y * $dbu - $y0)}]]
  }
  [$inst findITerm clk] connect $feed
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [list "$name/clk"] \
    -location [list $x $y] -buffer_name ${stem}_clk -net_name ${stem}_clk_net
  puts [format "Clock tree: %s clock from %s through a buffer at the pin (nearest leaf %.1f um, feed %.1f um, %d repeaters)" \
          $name [$net getName] $distance $feed_length $repeaters]
}

# Repeaters from a net's driver along the straight line to x y (microns), at most spacing
# microns apart, the last one standing at x y; returns the net that the last one drives
proc run_to {source x y stem {spacing 60.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [driver_location $source] x0 y0
  set x1 [expr {$x * $dbu}]
  set y1 [expr {$y * $dbu}]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set previous $source
  for {set i 1} {$i <= $count} {incr i} {
    set f [expr {$i / double($count)}]
    set previous [add_buffer ${stem}_$i $previous [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
  }
  return $previous
}

# Drive four pins, one on each partition, from a source net through an H-tree whose every path has the
# same length and the same number of repeaters: a trunk from the source's driver to a node midway
# between the two pairs' centres, a branch to each pair's centre, and a leaf to each pin. The
# nodes stand at height y (microns), and repeaters stand at most 60 um apart for the 80 ps
# clock-path transition limit.
proc h_tree {source pins y stem} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $pins] != 4} {
    error "an H-tree drives four pins, not [llength $pins]"
  }
  set located {}
  foreach pin $pins {
    lappend located [list [expr {[[$pin getBBox] xMin] / double($dbu)}] $pin]
  }
  set located [lsort -real -index 0 $located]
  set xs {}
  foreach entry $located {
    lappend xs [lindex $entry 0]
  }
  lassign $xs x0 x1 x2 x3
  set west [expr {($x0 + $x1) / 2.0}]
  set east [expr {($x2 + $x3) / 2.0}]
  set middle [expr {($west + $east) / 2.0}]
  set trunk [run_to $source $middle $y ${stem}_trunk]
  set lengths {}
  foreach centre [list $west $east] side {west east} pair [list [lrange $located 0 1] [lrange $located 2 3]] {
    set branch [run_to $trunk $centre $y ${stem}_$side]
    foreach entry $pair {
      lassign $entry x pin
      set box [$pin getBBox]
      set py [expr {[$box yMin] / double($dbu)}]
      set leaf_length [expr {abs($x - $centre) + abs($py - $y)}]
      set count [expr {max(1, int(ceil($leaf_length / 60.0)))}]
      set fractions {}
      for {set i 1} {$i < $count} {incr i} {
        lappend fractions [expr {double($i) / $count}]
      }
      branch_to $branch $pin ${stem}_[string map {. _} [[$pin getInst] getName]] $fractions
      lappend lengths [format %.1f [expr {abs($middle - $centre) + $leaf_length}]]
    }
  }
  return $lengths
}

# Hang the partitions' root clock gates on the core clock multiplexer's output, ahead of the
# tree's root buffer, through an H-tree: the partitions' registers then arrive together, each
# gate's path being as long as the farthest one. Each gate moves onto its partition's clock pin,
# since a gate cell drives no long wire.
set gate_pins {}
set mux_net ""
foreach entry $::top_partition_gates {
  lassign $entry name net_name partition_name
  set net [$block findNet $net_name]
  if {$mux_net ne "" && $net ne $mux_net} {
    error "the partitions' clock gates hang on different nets"
  }
  set mux_net $net
  set gate [$block findInst $name]
  set partition [$block findInst $partition_name]
  set pin [[$partition findITerm core_clk] getBBox]
  $gate setLocation [$pin xMin] [expr {[[$partition getBBox] yMax] + [$block getDbUnitsPerMicron]}]
  lappend gate_pins [$gate findITerm CLK]
}

# Delay the top's own tree (its root buffer and root gates) behind the multiplexer by a chain of
# buffers, so that the top's registers arrive within the partitions' window: the H-tree's
# longest path sets the partitions' arrival, and no repeater can shorten it
set top_loads {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_loads $iterm
  }
}
lassign [driver_location $mux_net] mx my
set delayed $mux_net
for {set i 1} {$i <= $::env(TOP_CORE_DELAY_BUFFERS)} {incr i} {
  set delayed [add_buffer core_clock_delay_$i $delayed $mx $my]
}
if {$delayed ne $mux_net} {
  move_pins $top_loads $delayed
}
puts "Clock tree: the top's tree hangs on the core clock multiplexer behind $::env(TOP_CORE_DELAY_BUFFERS) buffers"

# The H-tree's branches run east and west above the histogram SRAMs, midway to the north edge.
# In the channel between the partitions and the SRAMs, among the wires of the partitions' north
# pins, the branch wires carried 2.3 times the capacitance of the same length in the open and
# each repeater stage took 45 ps instead of 31 ps.
set sram_top 0
foreach inst [::top::macros_of fakeram7*] {
  set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
}
set die_top [[$block getDieArea] yMax]
set branch_y [expr {($sram_top + $die_top) / 2.0 / [$block getDbUnitsPerMicron]}]
set lengths [h_tree $mux_net $gate_pins [expr {$branch_y - 3.0}] partition_clock]
puts "Clock tree: partition clock gates on an H-tree from [$mux_net getName], path lengths from the centre $lengths um"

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

# Drive the partitions' scan clock pins through an H-tree of their own from the net that reaches
# the multiplexers, so that in mode shift the partitions' registers arrive together and about as
# late as the top's, which take the scan clock through the multiplexer and the tree
set scan_pins {}
foreach partition [::top::partitions] {
  set pin [$partition findITerm scan_clk]
  [$pin getNet] setDoNotTouch 0
  lappend scan_pins $pin
}
set scan_mux_net [[lindex $mux_pins 0] getNet]
# Buffers ahead of the partitions' H-tree: through the partition's shift-mode view, paths from
# the partitions into the top's D pins came within 4 ps of their hold at FF, and hold buffers
# there would sit on function-mode paths; the paths into the partitions' pins, which the hold
# repair in mode shift pads instead, carry no function-mode budget that they could break
set scan_source $scan_mux_net
lassign [driver_location $scan_mux_net] sx sy
for {set i 1} {$i <= $::env(TOP_SCAN_DELAY_BUFFERS)} {incr i} {
  set scan_source [add_buffer partition_scan_clock_delay_$i $scan_source $sx $sy]
}
set lengths [h_tree $scan_source $scan_pins [expr {$branch_y + 3.0}] partition_scan_clock]
set chained [llength $lengths]
$scan_net setDoNotTouch 1

# Give the ring clock a buffer at its port. The port's driver, the specification's BUFx2, drove
# the wire of about 93 um to the tree's root buffer at the west region's edge, with 124 ps of
# transition at the slow corner against the 80 ps clock-path limit.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_loads {}
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_loads $iterm
  }
}
set box [$ring_port getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
move_pins $ring_loads [add_buffer ring_clock_port $ring_net [expr {[$core xMin] + 2 * $dbu}] [$box yMin]]
set ring_buffer [$block findInst ring_clock_port]
set ring_group [$ring_buffer getGroup]
if {$ring_group ne "NULL"} {
  puts "Clock tree: ring clock port buffer joins the placement group [$ring_group getName]"
}
puts "Clock tree: ring clock port buffered beside the port, ahead of [llength $ring_loads] loads"

# Drive each partition's word clock pin, the tree's only sink there, from a BUFx6f in place of
# the root buffer. The PHY offset outputs count from the word clock's port, and the root buffer
# took 36.4 ps where a BUFx6f takes 25.6 at SS (S16a: four offset ports 11.1 ps short; a BUFx12f
# took 27.0 ps and a BUFx4f 27.7).
foreach k {0 1 2 3} {
  set root [$block findInst clkbuf_0_wclk$k]
  if {$root eq "NULL"} {
    error "no root buffer clkbuf_0_wclk$k on the word clock of partition $k"
  }
  $root swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
}
puts "Clock tree: word clock roots of the partitions are BUFx6f"
global_connect
puts "Clock tree: scan clock to [llength $mux_pins] clock muxes through $count repeaters, and to $chained partitions through an H-tree, path lengths from the centre $lengths um"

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

# Hold the ring clock's port buffer where it now stands, beside the port, through the later
# repairs
$ring_buffer setPlacementStatus FIRM
puts "Clock tree: ring clock port buffer held at [::top::microns [lindex [$ring_buffer getLocation] 0]] um from the west edge"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
