# lmr_top hold repair in mode shift, with the partition's shift-mode views
#
# The repairs after the tree and after routing time mode shift through the
# partition's function-mode view: a scene's view of a cell keeps the arcs of
# the view that the design links, and the scan clock arcs of the shift-mode
# view are passed by there. This session links the partitions to their
# shift-mode views, reads the shift constraints alone, and repairs hold on the
# routed layout before fill, as the sign-off times mode shift.

define_corners slow fast
foreach corner {slow fast} {
  set name [string toupper $corner]
  set swapped 0
  foreach lib $::env(${name}_LIB_FILES) {
    if {$lib eq $::env(MOD_LIB_$name)} {
      set lib $::env(MOD_LIB_SHIFT_$name)
      incr swapped
    }
    read_liberty -corner $corner $lib
  }
  if {$swapped != 1} {
    error "shift hold: the $corner libraries hold the partition's function-mode view $swapped times"
  }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extract the wires ahead of the constraints, whose port budgets count from
# the mean clock arrival with wires
extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_shift.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_SHIFT)
set_propagated_clock [all_clocks]
# In mode shift every scan flop at the top takes its scan input; this repair leaves the D pins
# alone, since the function-mode paths that end there are the ones it would pad (buffers at one
# D pin, behind a partition's output, cost 104 ps of setup in mode func). The partitions' scan
# clock comes late enough for the paths from them into D pins (see the tree script).
set_false_path -hold -to [get_pins -quiet */D]
# The output ports' hold in this mode counts from the top's registers, which the sign-off's
# session reads with the same result through either view of the partition; this session read
# the PHY offset outputs 10 ps short where the sign-off had them met, and its hold buffers there
# cost 76 ps of the outputs' setup budget in mode func
set_false_path -hold -to [all_outputs]
# The SRAMs' inputs are left alone too. Their launch and capture clocks share the tree behind the
# clock multiplexer in both modes, so their hold is the same in mode shift as in mode func, where
# the repair after routing keeps it with the setup of the same paths in view. Padded here to the
# full margin, a count SRAM's write data took a buffer of 55 ps at the pin and missed setup in
# mode func by 3.1 ps
set_false_path -hold -to [get_pins -of_objects [get_cells *u_ram] -filter "direction == input"]
puts "shift hold: worst [worst_slack -min] ps before repair"

# Repair with the layout tool's own step on extracted wires
source $::env(LMR_TOOL_HOOKS)/route.tcl
extract_parasitics -ext_model_file $::env(LMR_RCX_RULES)
puts "shift hold: worst [worst_slack -min] ps after repair"
write_db $::env(RESULTS_DIR)/5_2_route.odb
