# lmr_top before global routing

# Read both modes again on placement estimates of the tree, so that the repairs after global
# routing see the scan shift too
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/modes.tcl
