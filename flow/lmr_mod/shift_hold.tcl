# lmr_mod hold repair in mode shift

# The scan clock reaches both trees through their multiplexers, so shift
# paths see other clock arrivals than in mode func. This session repairs the
# routed layout against the shift constraints alone, before fill.
define_corners slow fast
foreach lib $::env(LMR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LMR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LMR_ODB)
source $::env(LMR_RC_TCL)
set_dont_use $::env(LMR_DONT_USE)

# Extract the wires ahead of the constraints, whose port budgets count from
# the mean clock arrival with wires
extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
set spef $::env(LMR_ODB).spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(LMR_SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "shift hold: worst [worst_slack -min] ps before repair"

# Repair with the layout tool's own step on extracted wires
source $::env(LMR_TOOL_HOOKS)/route.tcl
extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
puts "shift hold: worst [worst_slack -min] ps after repair"
write_db $::env(LMR_ODB)
