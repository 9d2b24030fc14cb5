# Repair on extracted wires with the layout tool

# Repair setup and hold on the extracted layout, then route and extract
# again, until the rounds stop gaining
set margins [list -hold_margin $::env(LMR_HOLD_MARGIN)]
if {[info exists ::env(LMR_SETUP_MARGIN)]} {
  lappend margins -setup_margin $::env(LMR_SETUP_MARGIN)
}
# A slew margin for the limit repair, where the level asks for one
if {[info exists ::env(LMR_ROUTE_SLEW_MARGIN)]} {
  lappend margins -design_args [list -slew_margin $::env(LMR_ROUTE_SLEW_MARGIN)]
}
repair_routed_timing {*}$margins \
  -extract_args [list -ext_model_file $::env(LMR_RCX_RULES)]
