# lmr_top repair after detailed routing

# Extract the wires, then read both modes again for the built tree, so that the port budgets
# count from the mean arrival with wires
extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
set extracted $::env(RESULTS_DIR)/route_extracted.spef
write_spef $extracted
read_spef $extracted
source $::env(TOP_FLOW_DIR)/modes.tcl
read_spef $extracted

# Repair setup and hold on extracted wires, with the layout tool's own step where it has one
if {[info exists ::env(LMR_TOOL_HOOKS)] && [file exists $::env(LMR_TOOL_HOOKS)/route.tcl]} {
  source $::env(LMR_TOOL_HOOKS)/route.tcl
}
