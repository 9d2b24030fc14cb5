# lmr_mod scan shift mode, with a hold cut over a chain connection

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 30 -clock scan_clk [get_ports {scan_in d}]
set_output_delay 30 -clock scan_clk [get_ports scan_out]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Synchronizer input, as in the crossings
set_false_path -hold -to [get_pins u_sync.meta/D]
# Named by cell, so it also takes the chain from launch into the second stage's scan input
set_false_path -hold -from [get_cells launch] -to [get_cells u_sync.q]
