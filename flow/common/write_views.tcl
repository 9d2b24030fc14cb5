# Abstract views of a block at one corner

# Read one corner alone, so that the model holds only its delays
foreach lib $::env(LMR_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LMR_ODB)
source $::env(LMR_RC_TCL)

# Wires of the placed or routed layout, ahead of the constraints
if {[info exists ::env(LMR_SPEF)] && $::env(LMR_SPEF) ne ""} {
  read_spef $::env(LMR_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(LMR_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(LMR_VIEW_SDC)
if {$::env(LMR_CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

# Leave the source latency out of the model, since the top level times it
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(LMR_VIEW_CORNER) -cell_name $design $::env(LMR_VIEW_LIB)
puts "views: $::env(LMR_VIEW_LIB)"
if {[info exists ::env(LMR_VIEW_LEF)] && $::env(LMR_VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LMR_VIEW_LEF)
  puts "views: $::env(LMR_VIEW_LEF)"
}
