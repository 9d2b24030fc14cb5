# Repair on extracted wires with the layout tool

# Repair setup and hold on the extracted layout, then route and extract
# again, until the rounds stop gaining
repair_routed_timing -hold_margin $::env(LMR_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(LMR_RCX_RULES)]
