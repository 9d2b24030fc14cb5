# Timing case, tight clock-path limit

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name wclk0 -period 1000 [get_ports wclk0]
create_clock -name wclk1 -period 1000 [get_ports wclk1]
set_clock_groups -asynchronous -group core_clk -group wclk0 -group wclk1
set_input_delay 0 -clock wclk0 [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Clock trees held to 20 ps, which the chains' buffers and the clock ports miss
set_max_transition -clock_path 20 [all_clocks]
set_max_transition 320 [current_design]
