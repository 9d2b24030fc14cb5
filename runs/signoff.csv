name,figure,value
lmr_mod,bench_busy_end_ns,5698.5
lmr_mod,bench_busy_start_ns,698.5
lmr_mod,bench_compared_bits_per_cycle,1088
lmr_mod,bench_cycles,25686
lmr_mod,bench_flit_bits_per_cycle,1024
lmr_mod,bench_idle_end_ns,11116.5
lmr_mod,bench_idle_start_ns,9116.5
lmr_mod,cell_area_um2,5643.71
lmr_mod,core_area_um2,9057.83
lmr_mod,die_area_um2,9498.14
lmr_mod,excepted_endpoints,1822
lmr_mod,exceptions,21
lmr_mod,hold_slack_ns,0.003506
lmr_mod,max_delays_ns,1.36
lmr_mod,period_ns,1
lmr_mod,power_mw,6.73123
lmr_mod,setup_slack_ns,0.021384
lmr_mod,synth_cells,23793
lmr_mod,timed_endpoints,34978
lmr_mod,wire_length_um,166083
lmr_top,bench_busy_end_ns,5698.5
lmr_top,bench_busy_start_ns,698.5
lmr_top,bench_compared_bits_per_cycle,1088
lmr_top,bench_cycles,25686
lmr_top,bench_flit_bits_per_cycle,1024
lmr_top,bench_idle_end_ns,11116.5
lmr_top,bench_idle_start_ns,9116.5
lmr_top,cell_area_um2,5023.03
lmr_top,core_area_um2,112450
lmr_top,die_area_um2,114271
lmr_top,excepted_endpoints,8050
lmr_top,exceptions,39
lmr_top,hold_slack_ns,0.024972
lmr_top,max_delays_ns,0.7
lmr_top,period_ns,1
lmr_top,power_mw,60.367
lmr_top,setup_slack_ns,0.004213
lmr_top,synth_cells,17802
lmr_top,timed_endpoints,27602
lmr_top,wire_length_um,690179
lmr_top_eco1,bench_busy_end_ns,5698.5
lmr_top_eco1,bench_busy_start_ns,698.5
lmr_top_eco1,bench_compared_bits_per_cycle,1088
lmr_top_eco1,bench_cycles,25686
lmr_top_eco1,bench_flit_bits_per_cycle,1024
lmr_top_eco1,bench_idle_end_ns,11116.5
lmr_top_eco1,bench_idle_start_ns,9116.5
lmr_top_eco1,cell_area_um2,4573.73
lmr_top_eco1,core_area_um2,111727
lmr_top_eco1,die_area_um2,113542
lmr_top_eco1,excepted_endpoints,8050
lmr_top_eco1,exceptions,39
lmr_top_eco1,hold_slack_ns,0.007729
lmr_top_eco1,max_delays_ns,0.7
lmr_top_eco1,period_ns,1
lmr_top_eco1,power_mw,59.6808
lmr_top_eco1,setup_slack_ns,0.020185
lmr_top_eco1,synth_cells,17077
lmr_top_eco1,timed_endpoints,27054
lmr_top_eco1,wire_length_um,688745
