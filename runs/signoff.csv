name,figure,value
lmr_mod,bench_busy_end_ns,5698.5
lmr_mod,bench_busy_start_ns,698.5
lmr_mod,bench_compared_bits_per_cycle,1088
lmr_mod,bench_cycles,25686
lmr_mod,bench_flit_bits_per_cycle,1024
lmr_mod,bench_idle_end_ns,11117.5
lmr_mod,bench_idle_start_ns,9117.5
lmr_mod,cell_area_um2,6151.74
lmr_mod,core_area_um2,9043.25
lmr_mod,die_area_um2,9483.09
lmr_mod,excepted_endpoints,1776
lmr_mod,exceptions,18
lmr_mod,hold_slack_ns,0.006774
lmr_mod,max_delays_ns,0.7
lmr_mod,period_ns,1
lmr_mod,power_mw,8.49652
lmr_mod,setup_slack_ns,0.040956
lmr_mod,synth_cells,23985
lmr_mod,timed_endpoints,34852
lmr_mod,wire_length_um,183821
lmr_top,bench_busy_end_ns,5698.5
lmr_top,bench_busy_start_ns,698.5
lmr_top,bench_compared_bits_per_cycle,1088
lmr_top,bench_cycles,25686
lmr_top,bench_flit_bits_per_cycle,1024
lmr_top,bench_idle_end_ns,11117.5
lmr_top,bench_idle_start_ns,9117.5
lmr_top,cell_area_um2,4253.93
lmr_top,core_area_um2,112450
lmr_top,die_area_um2,114271
lmr_top,excepted_endpoints,3682
lmr_top,exceptions,37
lmr_top,hold_slack_ns,0.02671
lmr_top,max_delays_ns,0.7
lmr_top,period_ns,1
lmr_top,power_mw,66.1702
lmr_top,setup_slack_ns,0.008133
lmr_top,synth_cells,17382
lmr_top,timed_endpoints,23938
lmr_top,wire_length_um,683391
