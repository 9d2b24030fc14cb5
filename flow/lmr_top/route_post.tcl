# lmr_top repair after detailed routing

# Extract the wires, then read both modes again for the built tree, so that the port budgets
# count from the mean arrival with wires
extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
set extracted $::env(RESULTS_DIR)/route_extracted.spef
write_spef $extracted
read_spef $extracted
source $::env(TOP_FLOW_DIR)/modes.tcl
read_spef $extracted

# The repair here inserts hold buffers too: keep it off the weak delay cells that the flow
# does not use (an HB1xp67 drove 90 um of wire at 331 ps against the 320 ps limit)
set_dont_use $::env(DONT_USE_CELLS)

# Take back hold buffers that late paths need and hold does not
source $::env(TOP_FLOW_DIR)/hold_surplus.tcl

# Repair setup and hold on extracted wires, with the layout tool's own step where it has one
if {[info exists ::env(LMR_TOOL_HOOKS)] && [file exists $::env(LMR_TOOL_HOOKS)/route.tcl]} {
  source $::env(LMR_TOOL_HOOKS)/route.tcl
}
