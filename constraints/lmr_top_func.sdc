# lmr_top constraints, mode func

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach k {0 1 2 3} {
  create_clock -name wclk$k -period 1000 [get_ports wclk$k]
}
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk wclk0 wclk1 wclk2 wclk3}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode holds the scan controls low, so the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Transition limits
# Clock trees: 80 ps, a point of the cells' tables, is the sign-off's 60 ps
# clock-pin bar at the typical corner carried to the slow corner, where the
# cells' transitions are about 1.4 times as long. A trunk buffer driven at
# 80 ps takes about 53 ps at the slow corner, which the 300 ps share of the
# core clock's insertion up to the partitions' pins allows. The partitions
# keep the same limit.
# The timer does not apply this limit on a propagated tree, where its slew
# report gives clock pins the data limit, so the project's clock-slew check
# judges it.
set_max_transition -clock_path 80 [all_clocks]
# Data: 320 ps, where the cells' characterized input transitions end, so that
# no delay is extrapolated beyond the tables
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# PHY interface of each module
foreach k {0 1 2 3} {
  set word [at_mean_arrival wclk$k]
  set phy_in [get_ports [list "phy${k}_data\[*\]" "phy${k}_shadow\[*\]" phy${k}_valid]]
  set_input_delay {*}$word -max 400 $phy_in
  set_input_delay {*}$word -min 0 $phy_in
  set_output_delay {*}$word -max 400 [get_ports "phy${k}_offset\[*\]"]
  set_output_delay {*}$word -min 0 [get_ports "phy${k}_offset\[*\]"]
}

# Flit bus
set core [at_mean_arrival core_clk]
set flit [get_ports {flit_data[*] flit_valid flit_start}]
set_output_delay {*}$core -max 450 $flit
set_output_delay {*}$core -min 0 $flit

# Sideband
set sideband_in [get_ports {sb_rx_valid sb_rx_data[*] sb_tx_ready}]
set sideband_out [get_ports {sb_rx_ready sb_tx_valid sb_tx_data[*]}]
set_input_delay {*}$core -max 550 $sideband_in
set_input_delay {*}$core -min 0 $sideband_in
set_output_delay {*}$core -max 550 $sideband_out
set_output_delay {*}$core -min 0 $sideband_out

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2250 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2250 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports carry no data in this mode and have no budget of their own, so their paths are only
# bounded, like an asynchronous input's, and have no hold check
set_max_delay -ignore_clock_latency 700 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan outputs: bounded the same way
set_max_delay -ignore_clock_latency 700 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Ring accesses cross to the core by a request and acknowledge handshake. The request, the
# acknowledge and the core reset state pass through synchronizers, and the access fields and the
# reply are held stable while they are read, so every such path is bounded in delay and has no
# hold check.
set ring_to_core_sync [get_pins {u_regs.u_sync_request.meta*/D}]
set core_to_ring_sync [get_pins {u_ring.u_sync_core.meta*/D}]
set ring_held [get_cells {u_ring.write_q* u_ring.address_q* u_ring.data_q*}]
set ring_held_readers [get_cells {u_regs.write_q* u_regs.address_q* u_regs.wdata_q*}]
set core_held [get_cells {u_regs.result_q* u_regs.reply_q*}]
set core_held_readers [get_cells {u_ring.reply_result_q* u_ring.reply_data_q*}]
# Request into its synchronizer on the core side
set_max_delay -ignore_clock_latency 700 -to $ring_to_core_sync
set_false_path -hold -to $ring_to_core_sync
# Acknowledge, activity and core reset state into their synchronizer on the ring side
set_max_delay -ignore_clock_latency 700 -to $core_to_ring_sync
set_false_path -hold -to $core_to_ring_sync
# Access fields, held from the ring side's take until the acknowledge
set_max_delay -ignore_clock_latency 700 -from $ring_held -to $ring_held_readers
set_false_path -hold -from $ring_held -to $ring_held_readers
# Reply, held on the core side until the ring side has taken it
set_max_delay -ignore_clock_latency 700 -from $core_held -to $core_held_readers
set_false_path -hold -from $core_held -to $core_held_readers

# Count and offset commands enter each partition's word domain through synchronizers, or stay
# held beside a toggle until it is taken, so they are bounded in delay and have no hold check
set word_commands [get_pins {u_mod*/cfg_mode u_mod*/cfg_window[*] u_mod*/cfg_cnt_toggle
  u_mod*/cfg_cnt_epoch[*] u_mod*/cfg_ofs_toggle u_mod*/cfg_ofs_code[*] u_mod*/cfg_ofs_mask[*]}]
set_max_delay -ignore_clock_latency 700 -from [get_clocks core_clk] -to $word_commands
set_false_path -hold -from [get_clocks core_clk] -to $word_commands

# Core and ring resets assert asynchronously and are released by reset synchronizers
set_max_delay -ignore_clock_latency 700 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# Word-domain resets go straight to the synchronizer inside their partition
set_max_delay -ignore_clock_latency 700 -to [get_pins {u_mod0/wrst_n u_mod1/wrst_n u_mod2/wrst_n u_mod3/wrst_n}]
set_false_path -hold -to [get_pins {u_mod0/wrst_n u_mod1/wrst_n u_mod2/wrst_n u_mod3/wrst_n}]
