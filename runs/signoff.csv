name,figure,value
lmr_mod,bench_busy_end_ns,5698.5
lmr_mod,bench_busy_start_ns,698.5
lmr_mod,bench_compared_bits_per_cycle,1088
lmr_mod,bench_cycles,25686
lmr_mod,bench_flit_bits_per_cycle,1024
lmr_mod,bench_idle_end_ns,11116.5
lmr_mod,bench_idle_start_ns,9116.5
lmr_mod,cell_area_um2,5573.7
lmr_mod,core_area_um2,9003.44
lmr_mod,die_area_um2,9443.17
lmr_mod,excepted_endpoints,1776
lmr_mod,exceptions,18
lmr_mod,hold_slack_ns,0.009626
lmr_mod,max_delays_ns,0.7
lmr_mod,period_ns,1
lmr_mod,power_mw,6.69355
lmr_mod,setup_slack_ns,0.030883
lmr_mod,synth_cells,23670
lmr_mod,timed_endpoints,34934
lmr_mod,wire_length_um,164733
lmr_top,bench_busy_end_ns,5698.5
lmr_top,bench_busy_start_ns,698.5
lmr_top,bench_compared_bits_per_cycle,1088
lmr_top,bench_cycles,25686
lmr_top,bench_flit_bits_per_cycle,1024
lmr_top,bench_idle_end_ns,11116.5
lmr_top,bench_idle_start_ns,9116.5
lmr_top,cell_area_um2,4801.75
lmr_top,core_area_um2,111727
lmr_top,die_area_um2,113542
lmr_top,excepted_endpoints,8050
lmr_top,exceptions,39
lmr_top,hold_slack_ns,0.016757
lmr_top,max_delays_ns,0.7
lmr_top,period_ns,1
lmr_top,power_mw,59.6267
lmr_top,setup_slack_ns,0.020998
lmr_top,synth_cells,17105
lmr_top,timed_endpoints,27054
lmr_top,wire_length_um,689726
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
