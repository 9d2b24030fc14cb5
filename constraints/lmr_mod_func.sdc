# lmr_mod functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name wclk -period 1000 [get_ports wclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk wclk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk wclk}]

# Mode
# Hold test_mode low, so that both clock multiplexers pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every scan flop takes its functional input. The
# layout flow sets LMR_SCAN_EN_FREE to leave it free, so that placement and
# repair also see the shift paths between scan flops.
if {![info exists ::env(LMR_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# Hold the scan clock low, as the tester does outside shift
set_case_analysis 0 [get_ports scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Transition limits
# Clock trees: 80 ps, a point of the cells' tables, is the sign-off's 60 ps
# clock-pin bar at the typical corner carried to the slow corner, where the
# cells' transitions are about 1.4 times as long. A tree buffer driven at
# 80 ps takes about 53 ps at the slow corner, which the 250 ps and 350 ps
# insertion budgets of the core and word clocks allow.
# The timer does not apply this limit on a propagated tree, where its slew
# report gives clock pins the data limit, so the project's clock-slew check
# judges it.
set_max_transition -clock_path 80 [all_clocks]
# Data: 320 ps, where the cells' characterized input transitions end, so that
# no delay is extrapolated beyond the tables
set_max_transition 320 [current_design]

# PHY inputs, on the word clock's edge at the pin
# The top passes these ports through one buffer to the partition pins and
# has no register of its own on the word clock, so the partition closes their
# hold itself, next to its capture registers, and its timing view shows a
# pin hold near zero.
set word [at_mean_arrival wclk]
set phy_inputs [get_ports {phy_data[*] phy_shadow[*] phy_valid}]
set_input_delay -clock wclk -max 450 $phy_inputs
set_input_delay -clock wclk -min 0 $phy_inputs

# PHY offset codes, on the word clock
set_output_delay {*}$word -max 450 [get_ports {phy_offset[*]}]
set_output_delay {*}$word -min 0 [get_ports {phy_offset[*]}]

# Word reset, asserted asynchronously: its bound is in lmr_mod_crossings.sdc
set_input_delay {*}$word -max 0 [get_ports wrst_n]
set_input_delay {*}$word -min 0 [get_ports wrst_n]

# Core-side inputs, driven by top-level registers, whose clock-to-output is
# at least 30 ps at the fast corner
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {
  core_rst_n
  acc_lane[*]
  dsk_offset[*] dsk_lane[*] dsk_search
}]
set_input_delay {*}$core -max 300 $core_inputs
set_input_delay {*}$core -min 30 $core_inputs

# Word-side configuration, read only through the crossings. The 700 ps
# bound of a crossing counts here from the mean core clock arrival, which
# the tree adds to the port's delay, so the top level's part is 250 ps.
set word_configuration [get_ports {
  cfg_mode cfg_window[*] cfg_cnt_toggle cfg_cnt_epoch[*]
  cfg_ofs_toggle cfg_ofs_code[*] cfg_ofs_mask[*]
}]
set_input_delay {*}$core -max 250 $word_configuration
set_input_delay {*}$core -min 30 $word_configuration

# Remap select, from the top's repair-select register across the block
set_input_delay {*}$core -max 400 [get_ports {rmp_sel[*]}]
set_input_delay {*}$core -min 30 [get_ports {rmp_sel[*]}]

# Core-side outputs, captured by top-level registers
set core_outputs [get_ports {
  lane_data[*] lane_valid lane_start dsk_sdm flag_lanes[*]
  acc_count[*] acc_epoch[*] acc_toggle
  sts_ofs_ack sts_running sts_wrst sts_eb_overflow sts_eb_underflow
  dsk_found dsk_phase[*]
}]
set_output_delay {*}$core -max 500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan chain ends, which the functional clocks also reach: chains 0 to 5
# run on the word clock tree and chains 6 and 7 on the core clock tree
set word_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chains [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$word -max 300 $word_chains
set_input_delay {*}$word -min 0 $word_chains
set_input_delay {*}$core -max 300 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set word_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_chain_ends [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$word -max 500 $word_chain_ends
set_output_delay {*}$word -min 0 $word_chain_ends
set_output_delay {*}$core -max 500 $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends

# Scan enable while the layout flow leaves it free
if {[info exists ::env(LMR_SCAN_EN_FREE)]} {
  set_input_delay {*}$core -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$core -min 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$word -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$word -min 0 -add_delay [get_ports scan_en]
}

source [file join [file dirname [info script]] lmr_mod_crossings.sdc]

# Held configuration: the epoch beside the count toggle and the code and
# mask beside the offset toggle stay stable until the toggle has been taken
set held_inputs [get_ports {cfg_cnt_epoch[*] cfg_ofs_code[*] cfg_ofs_mask[*]}]
set held_readers [get_cells {
  u_window.epoch*
  u_offset_codes.phy_offset*
}]
# Held configuration is read by word-side registers after its toggle
set_max_delay 700 -ignore_clock_latency -from $held_inputs -to $held_readers
# Held configuration: no hold check, for the same reason
set_false_path -hold -from $held_inputs -to $held_readers

# Elastic buffer tag register: it has no second stage, so that the word keeps
# its latency. Its paths into registers are bounded at 360 ps, which leaves
# about 600 ps of the cycle for a metastable sample to resolve. Mode shift
# carries no functional data on them.
set_max_delay 360 -from [get_cells u_elastic_buffer.stored_tag*]
