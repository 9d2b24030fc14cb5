# Constraint, macro and supply checks of a placed block

set failures 0
proc fail {text} {
  global failures
  puts "check: FAIL $text"
  incr failures
}

foreach lib $::env(LMR_LIBS) {
  read_liberty $lib
}
read_db $::env(LMR_ODB)
set block [ord::get_db_block]
set mode $::env(LMR_MODE)
file mkdir $::env(LMR_REPORTS)

# Read the mode's constraints as sign-off reads them
puts "check: reading $::env(LMR_SDC)"
read_sdc $::env(LMR_SDC)
source $::env(LMR_RC_TCL)
estimate_parasitics -placement

# Every endpoint constrained, every input and output with its delay
set setup_report $::env(LMR_REPORTS)/check_setup_$mode.txt
check_setup -verbose > $setup_report
set report [open $setup_report]
set findings [string trim [read $report]]
close $report

# Leave out the clock pins of spare flops that a tie cell holds: nothing
# clocks them until a metal change uses one
proc tied_spare_clock {pin_name} {
  if {![regexp {^(spare_[^/]*)/CLK$} $pin_name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set kept {}
set tied_spares 0
set section ""
set section_pins {}
foreach line [concat [split $findings \n] [list "end"]] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    if {[string match "*unclocked register/latch pins*" $section] && [tied_spare_clock $pin_name]} {
      incr tied_spares
    } else {
      lappend section_pins $line
    }
    continue
  }
  if {$section ne "" && ([llength $section_pins] || ![string match "*unclocked register/latch pins*" $section])} {
    lappend kept $section {*}$section_pins
  }
  set section $line
  set section_pins {}
}
puts "check: $tied_spares clock pins of spare flops held by a tie cell left out of check_setup's unclocked pins"
set findings [string trim [join $kept \n]]
if {$findings ne ""} {
  fail "check_setup in mode $mode: [lindex [split $findings \n] 0] (see $setup_report)"
} else {
  puts "check: check_setup clean in mode $mode"
}

# Macros: placed, inside the core, on the grid and in a legal orientation
set dbu [$block getDbUnitsPerMicron]
set grid [expr {max(1, int(round([[ord::get_db_tech] getManufacturingGrid])))}]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
puts "check: $macros macros"

# Supplies: every supply pin on a net, every supply net with a block pin and a connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins of cells are on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no block pin"
  }
  if {![check_power_grid -net [$net getName]]} {
    fail "supply net [$net getName] has unconnected shapes or cells"
  }
}
puts "check: supplies checked"

# Timing at this stage, for the run log
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $::env(LMR_REPORTS)/worst_setup_$mode.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(LMR_REPORTS)/worst_paths_$mode.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(LMR_REPORTS)/worst_hold_$mode.txt

if {$failures} {
  puts "check: $failures failures in mode $mode"
  exit 1
}
puts "check: mode $mode passed"
