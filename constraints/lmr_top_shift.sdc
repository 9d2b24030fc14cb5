# lmr_top constraints, mode shift

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode selects scan_clk at every clock root
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input in this mode
set_case_analysis 1 [get_ports scan_en]

# Hold the word clocks low, as the tester does in shift: each partition's
# own clock multiplexer takes its word-side registers to scan_clk, so the
# word clock pins reach no register in this mode
set_case_analysis 0 [get_ports {wclk0 wclk1 wclk2 wclk3}]

# Port electrical environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Transition limits
# Clock trees: the scan clock runs through the same trees to the same clock
# pins as the functional clocks, and through its own branches to the clock
# multiplexers, and the sign-off's clock-pin bar holds in every mode, so the
# limit is the 80 ps of mode func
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

# Scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Functional ports have no budget in this mode, where the tester holds them, so their paths are
# only bounded, like an asynchronous input's, and have no hold check
set functional_in [get_ports {phy*_data[*] phy*_shadow[*] phy*_valid sb_rx_valid sb_rx_data[*] sb_tx_ready ring_in_valid ring_in_data[*]}]
set functional_out [get_ports {flit_data[*] flit_valid flit_start sb_rx_ready sb_tx_valid sb_tx_data[*] ring_out_valid ring_out_data[*]}]
set_max_delay -ignore_clock_latency 700 -from $functional_in
set_false_path -hold -from $functional_in
# Functional outputs: bounded the same way
set_max_delay -ignore_clock_latency 700 -to $functional_out
set_false_path -hold -to $functional_out
# The partitions' offset registers move to scan_clk inside each partition,
# as its shift-mode view shows, so their outputs take the scan chains'
# budget against scan_clk and no bound
set_output_delay {*}$scan -max 3000 [get_ports {phy*_offset[*]}]
set_output_delay {*}$scan -min 0 [get_ports {phy*_offset[*]}]

# The ring and core handshake joins the ring and core trees, which come from different clock
# muxes. In this mode the synchronizer first stages are in no chain and every other register
# takes its scan input, so these functional paths carry no shift data; they keep their bound and
# have no hold check, as in mode func.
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

# Core and ring resets assert asynchronously and are released by reset synchronizers
set_max_delay -ignore_clock_latency 700 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# The word resets, held by the tester in this mode like the functional inputs, reach the
# partitions' word reset synchronizers, which the shift-mode view times against scan_clk:
# bounded the same way
set_max_delay -ignore_clock_latency 700 -from [get_ports {wrst0_n wrst1_n wrst2_n wrst3_n}]
set_false_path -hold -from [get_ports {wrst0_n wrst1_n wrst2_n wrst3_n}]
