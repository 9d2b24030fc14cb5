# Flat setup and hold slack

source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)

# Leave out the checks of the input that a scan flop does not take: its data
# input in mode shift, which carries no shift data and which the partitions'
# scan clock reaches through other branches than the top's tree, and its scan
# input in mode func, which carries nothing
set unused [expr {$mode eq "shift" ? "D" : "SI"}]
set held [expr {$mode eq "shift" ? 1 : 0}]
set excluded 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] {
  set enable [get_pins -quiet [get_full_name $cell]/SE]
  if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq $held} {
    set_disable_timing -from CLK -to $unused $cell
    incr excluded
  }
}
puts "flat timing: checks at $unused of $excluded scan flops left out in mode $mode"

# Read a figure that a report prints after its label
proc figure {label command} {
  set text [printed_by $command]
  if {![regexp "$label (\[-0-9.eE+]+)" $text -> value]} {
    session_fail "no figure '$label' from '$command', which printed: $text"
  }
  return $value
}

set setup_wns [figure "worst slack max" {report_worst_slack -max -digits 2}]
set setup_tns [figure "tns max" {report_tns -max -digits 2}]
set hold_wns [figure "worst slack min" {report_worst_slack -min -digits 2}]
set hold_tns [figure "tns min" {report_tns -min -digits 2}]

# Keep the worst paths of each kind
set paths [printed_by {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 2
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 2
}]
set out [open $report w]
puts $out $paths
close $out

puts "flat timing: $mode $corner setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing: FAIL $mode $corner, worst paths in $report"
  exit 1
}
puts "flat timing: PASS $mode $corner"
