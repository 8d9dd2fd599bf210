name,figure,value
sce,bench_compute_cycles,3179
sce,bench_full_end_ns,2486.59
sce,bench_full_start_ns,1030.87
sce,bench_idle_end_ns,4015.72
sce,bench_idle_start_ns,3526.4
sce,cell_area_um2,9859.73
sce,core_area_um2,42998.2
sce,die_area_um2,44808.4
sce,excepted_endpoints,8
sce,exceptions,6
sce,hold_slack_ns,0.004798
sce,max_delays_ns,0.941
sce,period_ns,0.941
sce,power_mw,74.1006
sce,setup_slack_ns,0.023826
sce,synth_cells,59895
sce,timed_endpoints,29100
sce,wire_length_um,637834
