# Synthesis of one level

# Settings come from the environment, so that both levels share this script

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require {name} {
  set value [setting $name]
  if {$value eq ""} {
    puts stderr "synth: $name is not set"
    exit 1
  }
  return $value
}

set top [require SYNTH_TOP]
set netlist [require SYNTH_NETLIST]
set reports [require SYNTH_REPORTS]
file mkdir $reports

# Read the slow corner's cells first: the first library sets the units
set_thread_count [setting SYNTH_THREADS 4]
read_liberty {*}[require SYNTH_LIBS]
set_dont_use [require SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

# Name the sources
set blackboxes [setting SYNTH_BLACKBOXES]
set options [list -top $top]
foreach box $blackboxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}[require SYNTH_SOURCES]

# Keep registers by name and polarity for the register-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the constraints of the main mode
set sdc_dir [setting SYNTH_SDC_DIR]
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir [require SYNTH_SDC]
} else {
  read_sdc [require SYNTH_SDC]
}

# Hold instantiated clock gates and clock multiplexers as placed
set held {}
foreach pattern [setting SYNTH_HELD_INSTANCES] {
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    lappend held $cell
  }
}
if {[llength $held]} {
  set_dont_touch $held
}
puts "synth: [llength $held] instances held as placed"

# Build the netlist
set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
  file delete -force $stages
  synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages
} else {
  synthesize -effort [setting SYNTH_EFFORT medium]
}

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist

# Count cells by kind for the size figures
set total 0
set area 0.0
array set count {flops 0 latches 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0 rvt 0 lvt 0 slvt 0}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    incr count(macros)
  } elseif {[string match {*DFF*} $ref] || [string match {SDF*} $ref]} {
    incr count(flops)
  } elseif {[string match {DHL*} $ref] || [string match {DLL*} $ref]} {
    incr count(latches)
  } elseif {[string match {ICG*} $ref]} {
    incr count(clock_gates)
  } elseif {[string match {TIE*} $ref]} {
    incr count(ties)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverters)
  }
  if {[string match {*_ASAP7_75t_SL} $ref]} {
    incr count(slvt)
  } elseif {[string match {*_ASAP7_75t_L} $ref]} {
    incr count(lvt)
  } elseif {[string match {*_ASAP7_75t_R} $ref]} {
    incr count(rvt)
  }
}
set logic [expr {$total - $count(buffers) - $count(ties)}]
set slvt_share [expr {$total ? 100.0 * $count(slvt) / $total : 0.0}]

set out [open $reports/synth_stats w]
puts $out "design $top"
puts $out "cells $total"
puts $out "logic_cells $logic"
puts $out "flops $count(flops)"
puts $out "latches $count(latches)"
puts $out "buffers $count(buffers)"
puts $out "inverters $count(inverters)"
puts $out "ties $count(ties)"
puts $out "clock_gates $count(clock_gates)"
puts $out "macros $count(macros)"
puts $out "cells_rvt $count(rvt)"
puts $out "cells_lvt $count(lvt)"
puts $out "cells_slvt $count(slvt)"
puts $out [format "slvt_pct %.1f" $slvt_share]
puts $out [format "area_um2 %.1f" $area]
puts $out "worst_slack_ps [worst_slack -max]"
close $out
puts "synth: $total cells, $count(flops) flops, $count(buffers) buffers, [format %.1f $slvt_share]% SLVT, area [format %.1f $area] um2"
