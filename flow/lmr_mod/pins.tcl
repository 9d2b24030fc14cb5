# lmr_mod pin placement

source $::env(LMR_COMMON_DIR)/edge_pins.tcl

set layers $::env(LMR_PIN_LAYERS)

# PHY pins, one lane after the other from the west, under the word side
proc phy_lane {lane} {
  concat \
    [bus_bits phy_data [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bus_bits phy_shadow [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bus_bits phy_offset [expr {5 * $lane}] [expr {5 * $lane + 4}]]
}
set west {}
for {set lane 0} {$lane < 17} {incr lane} {
  lappend west {*}[phy_lane $lane]
}
lappend west phy_valid
set east [list wrst_n]
for {set lane 17} {$lane < 34} {incr lane} {
  lappend east {*}[phy_lane $lane]
}
set placed [place_edge_pins south $west wclk $east $layers]

# Output lanes with their remap selects and flags, from the west
proc core_lane {lane} {
  concat \
    [bus_bits lane_data [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bus_bits rmp_sel [expr {2 * $lane}] [expr {2 * $lane + 1}]] \
    [list "flag_lanes\[$lane\]"]
}

# Drain and configuration to the west of the core clock, deskew, status
# and test to its east, since their logic sits in the middle
set west {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend west {*}[core_lane $lane]
}
lappend west {*}[bus_bits acc_lane 0 5] {*}[bus_bits acc_count 0 23] \
  {*}[bus_bits acc_epoch 0 3] acc_toggle
lappend west cfg_mode {*}[bus_bits cfg_window 0 4] \
  cfg_cnt_toggle {*}[bus_bits cfg_cnt_epoch 0 3] \
  cfg_ofs_toggle {*}[bus_bits cfg_ofs_code 0 4] {*}[bus_bits cfg_ofs_mask 0 33] \
  sts_ofs_ack core_rst_n

set east [list test_mode scan_clk scan_en]
lappend east {*}[bus_bits scan_in 0 7] {*}[bus_bits scan_out 0 7]
lappend east {*}[bus_bits dsk_offset 0 5] {*}[bus_bits dsk_lane 0 5] \
  dsk_search dsk_found {*}[bus_bits dsk_phase 0 2] dsk_sdm \
  lane_valid lane_start \
  sts_running sts_wrst sts_eb_overflow sts_eb_underflow
for {set lane 16} {$lane < 32} {incr lane} {
  lappend east {*}[core_lane $lane]
}
lappend east "flag_lanes\[32\]" "flag_lanes\[33\]"
lappend placed {*}[place_edge_pins north $west core_clk $east $layers]

check_all_pins_placed $placed
