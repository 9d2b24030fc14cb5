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
  [$inst findITerm clk] connect $net
  set stem [string map {. _} $name]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [list "$name/clk"] \
    -location [list $x $y] -buffer_name ${stem}_clk -net_name ${stem}_clk
  puts [format "Clock tree: %s clock from %s through a buffer at the pin (nearest leaf %.1f um)" \
          $name [$net getName] $distance]
}

# Read the constraints again now that the tree stands, so that the port budgets count from the
# registers' mean clock arrival, in both modes
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/modes.tcl
report_clock_latency
report_clock_skew

# Repair setup and hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -max_buffer_percent 40 -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
