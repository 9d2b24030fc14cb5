# lmr_mod scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Hold test_mode high, so that both clock multiplexers pass the scan clock
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold the functional clocks, which the multiplexers shut out in this mode
set_case_analysis 0 [get_ports {core_clk wclk}]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Transition limits
# Clock trees: the scan clock runs through the same trees to the same clock
# pins as the functional clocks, and the sign-off's clock-pin bar holds in
# every mode, so the limit is the 80 ps of mode func
set_max_transition -clock_path 80 [all_clocks]
# Data: 320 ps, where the cells' characterized input transitions end, so that
# no delay is extrapolated beyond the tables
set_max_transition 320 [current_design]

# Scan chain ends, from and to the tester through the top level
set scan [at_mean_arrival scan_clk]
# The minimum is the port buffer and wire that the top level puts between
# its scan ports and the partition, at least 30 ps
set_input_delay {*}$scan -max 3500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 30 [get_ports {scan_out[*]}]

# Functional ports, which the scan clock also reaches at the top level,
# with the same budgets as in mode func
set_input_delay {*}$scan -max 450 [get_ports {phy_data[*] phy_shadow[*] phy_valid}]
set_input_delay {*}$scan -min 0 [get_ports {phy_data[*] phy_shadow[*] phy_valid}]
set_input_delay {*}$scan -max 0 [get_ports wrst_n]
set_input_delay {*}$scan -min 0 [get_ports wrst_n]
set core_inputs [get_ports {
  core_rst_n
  acc_lane[*]
  dsk_offset[*] dsk_lane[*] dsk_search
}]
set_input_delay {*}$scan -max 300 $core_inputs
set_input_delay {*}$scan -min 30 $core_inputs
set word_configuration [get_ports {
  cfg_mode cfg_window[*] cfg_cnt_toggle cfg_cnt_epoch[*]
  cfg_ofs_toggle cfg_ofs_code[*] cfg_ofs_mask[*]
}]
set_input_delay {*}$scan -max 250 $word_configuration
set_input_delay {*}$scan -min 30 $word_configuration
set_input_delay {*}$scan -max 400 [get_ports {rmp_sel[*]}]
set_input_delay {*}$scan -min 30 [get_ports {rmp_sel[*]}]
# The scan clock reaches the core tree earlier than the word tree, and the
# mean arrival counts both. The outputs' minimum is the top level's wire and
# buffer to the register that takes them, at least 30 ps.
set_output_delay {*}$scan -max 450 [get_ports {phy_offset[*]}]
set_output_delay {*}$scan -min 30 [get_ports {phy_offset[*]}]
set core_outputs [get_ports {
  lane_data[*] lane_valid lane_start dsk_sdm flag_lanes[*]
  acc_count[*] acc_epoch[*] acc_toggle
  sts_ofs_ack sts_running sts_wrst sts_eb_overflow sts_eb_underflow
  dsk_found dsk_phase[*]
}]
set_output_delay {*}$scan -max 500 $core_outputs
set_output_delay {*}$scan -min 30 $core_outputs

source [file join [file dirname [info script]] lmr_mod_crossings.sdc]
