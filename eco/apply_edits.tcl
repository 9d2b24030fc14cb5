# An ECO's edits on a routed database: the cells and pins of ECO_EDITS
# (worked out by the layout tool's netlist update against the resynthesized
# RTL), made with every cell of the start held in place. New cells are named
# ECO_NAME_cell_N, start at the mean place of the cells they join and are
# legalized alone; cells left driving nothing are swept; the touched nets are
# routed again incrementally; fill is placed again. Writes 5_route.odb for the
# flow's final steps, and a report of every change in ECO_REPORT.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
puts "eco: [llength [$block getInsts]] cells in [file tail $::env(ECO_START)]"

# Read the edits: new cells, then pins with their new drivers
set cells {}
set pins {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lappend cells [lindex $fields 1] [lindex $fields 2]
    }
    pin {
      lappend pins [lindex $fields 1] [lindex $fields 2]
    }
    default {
      error "eco: line not understood in $::env(ECO_EDITS): $line"
    }
  }
}
close $edits
if {[llength $pins] == 0} {
  error "eco: no edits in $::env(ECO_EDITS)"
}

# Split INSTANCE/PIN at the last slash
proc eco_split {name} {
  set cut [string last "/" $name]
  return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

# Hold every cell of the start in place, but the fillers
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
remove_fillers
global_route -start_incremental

# Add the new cells, named in the order of the edits
set new_names {}
set count 0
foreach {name master_name} $cells {
  incr count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "$::env(ECO_NAME)_cell_$count"]
  dict set new_names $name $inst
  puts $report "added\t$::env(ECO_NAME)_cell_$count\t$master_name"
}

proc eco_inst {name} {
  global block new_names
  if {[dict exists $new_names $name]} {
    return [dict get $new_names $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# Move each pin to the net of its new driver
set touched {}
set losers {}
set count 0
foreach {pin driver} $pins {
  lassign [eco_split $pin] inst_name pin_name
  lassign [eco_split $driver] driver_name driver_pin
  set iterm [[eco_inst $inst_name] findITerm $pin_name]
  set driver_iterm [[eco_inst $driver_name] findITerm $driver_pin]
  if {$iterm eq "NULL" || $driver_iterm eq "NULL"} {
    error "eco: no pin $pin or $driver"
  }
  set net [$driver_iterm getNet]
  if {$net eq "NULL"} {
    incr count
    set net [odb::dbNet_create $block "$::env(ECO_NAME)_net_$count"]
    $driver_iterm connect $net
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
    lappend losers $old
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  set was [expr {$old eq "NULL" ? "new" : [$old getName]}]
  puts $report "pin\t[[eco_inst $inst_name] getName]/$pin_name\t[$net getName]\t$was"
}

# Remove the cells that now drive nothing, back through their inputs
proc eco_dead {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^(DFF|SDF|DLL|ICG|TAP|TIE)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set queue {}
foreach net $losers {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getInst]
    }
  }
}
set removed 0
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$inst getName} name] || ![eco_dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] 1
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  puts $report "removed\t$name\t[[$inst getMaster] getName]"
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $outputs {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [$iterm getInst]
      }
    }
  }
}
puts "eco: [dict size $new_names] cells added, $removed removed, [expr {[llength $pins] / 2}] pins moved"

# Start each new cell at the mean place of the cells it joins
dict for {name inst} $new_names {
  set x 0
  set y 0
  set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] ox oy
      incr x $ox
      incr y $oy
      incr n
    }
  }
  if {$n == 0} {
    error "eco: new cell [$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {$x / $n}] [expr {$y / $n}]
  $inst setPlacementStatus PLACED
}

# Connect the supplies and legalize the new cells alone
global_connect
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name inst} $new_names {
  lassign [$inst getLocation] x y
  puts $report "placed\t[$inst getName]\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
}

# Route the touched nets again from their pins
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts $report "rerouted\t$name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_route_drc.rpt -verbose 1
puts "eco: $rerouted nets routed again"

# Fill and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RESULTS_DIR)/5_route.odb

# Time both modes on extracted wires
extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
set extracted $::env(RESULTS_DIR)/$::env(ECO_NAME)_extracted.spef
write_spef $extracted
read_spef $extracted
source $::env(TOP_FLOW_DIR)/modes.tcl
read_spef $extracted
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
dict for {name inst} $new_names {
  report_checks -through [get_pins [$inst getName]/*] -path_delay max -format full_clock_expanded
  report_checks -through [get_pins [$inst getName]/*] -path_delay min -format full_clock_expanded
}
