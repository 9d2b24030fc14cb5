# Edits that take a routed design to a new netlist
#
# The layout tool's own netlist update works out the smallest change of logic
# that gives every register, block and port the new netlist's signal. It also
# drops the scan wiring and every repair buffer that the synthesized netlist
# lacks, so it runs here on a copy, and only the change of logic is written
# out, as pins and the drivers they get, for eco/apply_edits.tcl to make on
# the routed database.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Follow a net back through buffers to the pin or port that drives it
proc eco_driver {net} {
  if {$net eq "NULL"} {
    return [list none]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return [list none]
}

proc eco_source {net} {
  set driver [eco_driver $net]
  while {[lindex $driver 0] eq "inst" && [regexp {^(BUF|HB)} [[[lindex $driver 1] getMaster] getName]]} {
    set driver [eco_driver [[[lindex $driver 1] findITerm A] getNet]]
  }
  if {[lindex $driver 0] eq "inst"} {
    return "[[lindex $driver 1] getName] [lindex $driver 2]"
  }
  return $driver
}

# Record the driver of every input pin of a logic cell, block or output port
proc eco_snapshot {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      continue
    }
    if {![$master isCore] && ![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] [eco_source [$iterm getNet]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set pins [list port [$bterm getName]] [eco_source [$bterm getNet]]
    }
  }
  return $pins
}

set before [eco_snapshot $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Update a copy to the new netlist
update_netlist $::env(ECO_NETLIST)
set after [eco_snapshot $block]

# Keep the pins whose driver changed, but for scan pins and ports, which the
# synthesized netlist does not have
set skip_pins [split $::env(ECO_SKIP_PINS)]
set skip_ports [split $::env(ECO_SKIP_PORTS)]
proc eco_skipped {key patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [lindex $key end]]} {
      return 1
    }
  }
  return 0
}
set changed {}
dict for {key source} $after {
  if {[lindex $key 0] eq "port"} {
    if {[eco_skipped $key $skip_ports]} {
      continue
    }
  } elseif {[eco_skipped $key $skip_pins]} {
    continue
  }
  if {![dict exists $before $key] || [dict get $before $key] ne $source} {
    dict set changed $key $source
  }
}

# Add the new cells that drive a kept pin, and the cells that drive those
set cells {}
set queue [dict values $changed]
while {[llength $queue] > 0} {
  set source [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [lindex $source 0]
  if {[llength $source] != 2 || [dict exists $masters $name] || [dict exists $cells $name]} {
    continue
  }
  set inst [$block findInst $name]
  dict set cells $name [[$inst getMaster] getName]
  dict for {key pin_source} $after {
    if {[lindex $key 0] eq $name} {
      dict set changed $key $pin_source
      lappend queue $pin_source
    }
  }
}

# Write the cells, then each pin with its new driver
set out [open $::env(ECO_EDITS) w]
puts $out "# Edits of ECO 1, written by tools/eco/netlist_diff.tcl from [file tail $::env(ECO_NETLIST)]"
dict for {name master} $cells {
  puts $out "cell\t$name\t$master"
}
foreach key [lsort [dict keys $changed]] {
  set source [dict get $changed $key]
  if {[llength $source] != 2} {
    error "eco: pin $key gets no cell's output ($source)"
  }
  if {[dict exists $before $key]} {
    set was [dict get $before $key]
  } else {
    set was "new"
  }
  puts $out "pin\t[join $key /]\t[join $source /]\t[join $was /]"
}
close $out
puts "eco: [dict size $cells] new cells, [dict size $changed] pins with a new driver, in $::env(ECO_EDITS)"
