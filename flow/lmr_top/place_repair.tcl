# lmr_top timing repair after detailed placement

# Repair setup at both corners on placement estimates; hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
