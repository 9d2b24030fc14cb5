# Scan chain stitching by location

# LMR_SCAN_CHAINS gives CLOCK_PORT:COUNT for each clock tree; the chains are
# numbered in that order on the ports LMR_SCAN_IN and LMR_SCAN_OUT, from
# LMR_SCAN_FIRST (0 if unset), so that a top level can leave the partitions'
# chain ports alone. Scan masters that match LMR_SCAN_LEAD (negative-edge
# flops) lead their chain, in the same serpentine order, so that shift moves
# one register a cycle: a falling-edge flop after a rising-edge one would take
# the value that its neighbour has just taken.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {[info exists ::env(LMR_SCAN_BAND)] ? $::env(LMR_SCAN_BAND) : 4.32}]

foreach pair $::env(LMR_SCAN_MASTERS) {
  lassign [split $pair :] plain scan
  set is_scan($scan) 1
}

# The clock port behind a clock pin. The search walks back through every
# input of combinational cells (buffers, inverters, clock muxes) and through
# the clock pin alone of sequential cells (clock gates, dividers).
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

# Gather the scan flops of each clock tree with their places
set ports {}
foreach entry $::env(LMR_SCAN_CHAINS) {
  lappend ports [lindex [split $entry :] 0]
}
foreach port $ports {
  set flops($port) {}
}
set clock_port_of_net {}
foreach inst [$block getInsts] {
  if {![info exists is_scan([[$inst getMaster] getName])]} continue
  set clock_pin [$inst findITerm CLK]
  set clock_net [[$clock_pin getNet] getName]
  if {![dict exists $clock_port_of_net $clock_net]} {
    dict set clock_port_of_net $clock_net [clock_port_of $clock_pin $ports]
  }
  set port [dict get $clock_port_of_net $clock_net]
  if {$port eq ""} {
    error "scan stitch: [$inst getName] is on none of the clock trees $ports"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Order one strip of flops as a serpentine of horizontal bands from the south
proc serpentine {members band} {
  set ordered {}
  set rows {}
  foreach member $members {
    dict lappend rows [expr {int(floor([lindex $member 2] / $band))}] $member
  }
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$east} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set east [expr {!$east}]
  }
  return $ordered
}

# Find or make the net of a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove what drove a port before it became a chain end (a constant)
proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loaded} break
    odb::dbNet_destroy $net
    set net "NULL"
    foreach driver $drivers {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

# Cut each tree's flops into equal strips from west to east, one strip a chain
set chain [expr {[info exists ::env(LMR_SCAN_FIRST)] ? $::env(LMR_SCAN_FIRST) : 0}]
foreach entry $::env(LMR_SCAN_CHAINS) {
  lassign [split $entry :] port count
  set members [lsort -real -index 1 $flops($port)]
  set total [llength $members]
  if {$total < $count} {
    error "scan stitch: $total scan flops on $port for $count chains"
  }
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($total * $i) / $count}]
    set last [expr {($total * ($i + 1)) / $count - 1}]
    set order [serpentine [lrange $members $first $last] $band]
    if {[info exists ::env(LMR_SCAN_LEAD)]} {
      set lead {}
      set rest {}
      foreach member $order {
        set master [[[lindex $member 0] getMaster] getName]
        set leads 0
        foreach pattern $::env(LMR_SCAN_LEAD) {
          if {[string match $pattern $master]} {
            set leads 1
          }
        }
        if {$leads} {
          lappend lead $member
        } else {
          lappend rest $member
        }
      }
      set order [concat $lead $rest]
      puts "scan stitch: chain $chain leads with [llength $lead] negative-edge flops"
    }

    set previous [port_net $block "$::env(LMR_SCAN_IN)\[$chain\]"]
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set out_name "$::env(LMR_SCAN_OUT)\[$chain\]"
    free_output_port $block $out_name
    if {[info exists ::env(LMR_SCAN_OUT_BUFFER)]} {
      # Drive the port through a buffer beside the chain's last flop, since
      # the stitch removed the port buffer and every port needs one
      set master [[ord::get_db] findMaster $::env(LMR_SCAN_OUT_BUFFER)]
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
      [$buffer findITerm Y] connect $port_net
      [$block findBTerm $out_name] connect $port_net
      set last [lindex $order end 0]
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
    } else {
      [$block findBTerm $out_name] connect $previous
    }

    puts "scan stitch: chain $chain on $port, [llength $order] flops"
    incr chain
  }
}

# Join the new buffers to the supplies
if {[info exists ::env(LMR_SCAN_OUT_BUFFER)]} {
  global_connect
}
