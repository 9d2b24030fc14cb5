# Timing of one stage at the slow and the fast corner

define_corners slow fast
foreach lib $::env(LMR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LMR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LMR_ODB)

# Wires first, since the port budgets count from a register chosen by its
# clock arrival
source $::env(LMR_RC_TCL)
if {[info exists ::env(LMR_SPEF_SLOW)] && $::env(LMR_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(LMR_SPEF_SLOW)
  read_spef -corner fast $::env(LMR_SPEF_FAST)
} elseif {[info exists ::env(LMR_RCX_RULES)] && $::env(LMR_RCX_RULES) ne ""} {
  # Extract once, then read the result at each corner, so that the timer
  # keeps it when the constraints are read
  extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
  set spef $::env(LMR_REPORT).spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Read the constraints as sign-off does once the tree is built
if {$::env(LMR_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(LMR_SDC)
if {$::env(LMR_CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

set report $::env(LMR_REPORT)
set out [open $report w]
foreach corner {slow fast} {
  puts $out [format "%-5s setup worst %8.1f ps  total negative %10.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  puts $out [format "%-5s hold  worst %8.1f ps  total negative %10.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $out

report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 2 -digits 1 >> $report
if {$::env(LMR_CLOCK_TREE_BUILT)} {
  foreach corner {slow fast} {
    report_clock_latency -corner $corner >> $report
    report_clock_skew -corner $corner >> $report
  }
}
puts "timing report: $report"
