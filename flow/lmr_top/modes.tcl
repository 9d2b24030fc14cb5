# lmr_top timing modes for repair

# Time both modes after the tree: func at both corners, and shift at both corners, so that
# repairs also see the hold paths of the scan shift. The first set_mode names the session's
# mode and clears it, so func is read again.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(TOP_SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_mode func
set_propagated_clock [all_clocks]
