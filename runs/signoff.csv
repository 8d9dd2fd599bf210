name,figure,value
sce,bench_compute_cycles,3179
sce,bench_full_end_ns,2486.59
sce,bench_full_start_ns,1030.87
sce,bench_idle_end_ns,4015.72
sce,bench_idle_start_ns,3526.4
sce,bench_rounds_1_compute_cycles,27
sce,bench_rounds_1_cycles_register,27
sce,bench_rounds_2_compute_cycles,55
sce,bench_rounds_2_cycles_register,55
sce,bench_rounds_3_compute_cycles,95
sce,bench_rounds_3_cycles_register,95
sce,bench_rounds_4_compute_cycles,153
sce,bench_rounds_4_cycles_register,153
sce,bench_rounds_5_compute_cycles,259
sce,bench_rounds_5_cycles_register,259
sce,bench_rounds_6_compute_cycles,461
sce,bench_rounds_6_cycles_register,461
sce,bench_rounds_7_compute_cycles,855
sce,bench_rounds_7_cycles_register,855
sce,bench_rounds_8_compute_cycles,1633
sce,bench_rounds_8_cycles_register,1633
sce,bench_rounds_9_compute_cycles,3179
sce,bench_rounds_9_cycles_register,3179
sce,cell_area_um2,9803.13
sce,core_area_um2,42998.2
sce,die_area_um2,44808.4
sce,excepted_endpoints,8
sce,exceptions,6
sce,hold_slack_ns,0.00439
sce,max_delays_ns,0.941
sce,period_ns,0.941
sce,power_mw,71.9441
sce,setup_slack_ns,0.00342
sce,synth_cells,60537
sce,timed_endpoints,29186
sce,wire_length_um,637902
sce_eco,bench_compute_cycles,3179
sce_eco,bench_full_end_ns,2486.59
sce_eco,bench_full_start_ns,1030.87
sce_eco,bench_idle_end_ns,4015.72
sce_eco,bench_idle_start_ns,3526.4
sce_eco,bench_rounds_1_compute_cycles,27
sce_eco,bench_rounds_1_cycles_register,27
sce_eco,bench_rounds_2_compute_cycles,55
sce_eco,bench_rounds_2_cycles_register,55
sce_eco,bench_rounds_3_compute_cycles,95
sce_eco,bench_rounds_3_cycles_register,95
sce_eco,bench_rounds_4_compute_cycles,153
sce_eco,bench_rounds_4_cycles_register,153
sce_eco,bench_rounds_5_compute_cycles,259
sce_eco,bench_rounds_5_cycles_register,259
sce_eco,bench_rounds_6_compute_cycles,461
sce_eco,bench_rounds_6_cycles_register,461
sce_eco,bench_rounds_7_compute_cycles,855
sce_eco,bench_rounds_7_cycles_register,855
sce_eco,bench_rounds_8_compute_cycles,1633
sce_eco,bench_rounds_8_cycles_register,1633
sce_eco,bench_rounds_9_compute_cycles,3179
sce_eco,bench_rounds_9_cycles_register,3179
sce_eco,cell_area_um2,9803.13
sce_eco,core_area_um2,42998.2
sce_eco,die_area_um2,44808.4
sce_eco,excepted_endpoints,8
sce_eco,exceptions,5
sce_eco,hold_slack_ns,0.004444
sce_eco,max_delays_ns,0.941
sce_eco,period_ns,0.941
sce_eco,power_mw,71.9488
sce_eco,setup_slack_ns,0.003496
sce_eco,synth_cells,60544
sce_eco,timed_endpoints,35867
sce_eco,wire_length_um,639141
