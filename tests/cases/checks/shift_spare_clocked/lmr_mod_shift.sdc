# lmr_mod scan shift mode, with a spare flop on the scan clock

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 30 -clock scan_clk [get_ports {scan_in d}]
set_output_delay 30 -clock scan_clk [get_ports scan_out]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
