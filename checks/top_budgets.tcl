# Port budgets of the top level as its own sign-off reads them

# The top's constraints place each port budget at the mean clock arrival of
# the registers, and the top level's sign-off, which times each partition by
# its Liberty view, takes no block for a register. A flat session would count
# the partitions' registers in that mean. This session reads the constraints
# on the top's own netlist, with the blocks as their views, and writes the
# port delays with their references resolved, for the flat session to read
# after the constraints themselves.

proc fail {message} {
  puts "top budgets: FAIL, $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
  return $path
}

set corner $::env(CHECK_CORNER)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Read the abstracts, then the cells at the corner and the blocks' views
foreach lef $::env(CHECK_LEFS) {
  read_lef [need $lef]
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date]
  }
}
foreach lib $::env(CHECK_MACRO_LIBS) {
  read_liberty [need $lib]
}
read_liberty [need $::env(CHECK_BLOCK_LIB)]

# Link the top alone and read its wires
read_verilog [need $::env(CHECK_TOP_NETLIST)]
link_design $::env(CHECK_TOP)
read_spef [need $::env(CHECK_TOP_SPEF)]

# Read the mode's constraints for the built tree and write them resolved
set ::clock_tree_built 1
source [need $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(CHECK_BUDGET_SDC).all
set file [open $::env(CHECK_BUDGET_SDC).all]
set text [read $file]
close $file

# Keep the port delays alone, each replacing the one that the flat session
# reads from the same constraints
set delays {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    lappend delays [string map {" -add_delay" ""} $line]
  }
}
if {![llength $delays]} {
  fail "no port delay in the written constraints"
}
set file [open $::env(CHECK_BUDGET_SDC) w]
puts $file "# Port delays of $::env(CHECK_TOP) in mode $::env(CHECK_MODE) at $corner, resolved by checks/top_budgets.tcl"
puts $file [join $delays "\n"]
close $file
puts "top budgets: [llength $delays] port delays of $::env(CHECK_TOP) in mode $::env(CHECK_MODE) at $corner written to $::env(CHECK_BUDGET_SDC)"
puts "top budgets: PASS"
