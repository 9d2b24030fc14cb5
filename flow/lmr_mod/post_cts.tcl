# lmr_mod repair after the clock tree

# Split the scan clock's long nets to the clock multiplexers' copies
source [file join [file dirname [info script]] scan_clock_drivers.tcl]

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
source $::env(LMR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A buffer at each input port that the chains or the repairs left on logic
source $::env(LMR_COMMON_DIR)/port_buffers.tcl

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
