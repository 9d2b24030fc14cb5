# lmr_mod after global placement

# Stitch the scan chains by location
source $::env(LMR_COMMON_DIR)/scan_stitch.tcl

# Place the spare cells, which join no chain
source $::env(LMR_COMMON_DIR)/spares.tcl
