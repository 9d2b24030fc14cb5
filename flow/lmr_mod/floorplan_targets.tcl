# lmr_mod floorplan targets

# Utilization of the core by cells and taps, and its aspect ratio
set target(utilization) 58
set target(utilization_tolerance) 5
set target(aspect) 2.0
set target(aspect_tolerance) 0.1
set target(fill_cells) {FILLER* DECAP*}

# Routing and pin layers
set target(max_layer) M5
set target(pin_layers) {M3 M5}

# PHY pins on the south edge, every other pin on the north edge
set target(pin_sides) {
  phy_* south
  wclk south
  wrst_n south
  * north
}
set target(centre_pins) {core_clk wclk}
set target(centre_tolerance) 0.5

# No macros in the partition
set target(macro_orientations) {R0 MX MY R180}
set target(macro_halo) 2.0

# Scan chains: 0 to 5 on the word clock tree, 6 and 7 on the core clock tree
set target(scan_chains) {wclk 6 core_clk 2}
set target(scan_in) scan_in
set target(scan_out) scan_out
set target(first_stage) {*.meta*}
