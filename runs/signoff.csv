name,figure,value
sorter_slice,bench_latency_cycles,10
sorter_slice,bench_quads_per_kcycle,2000
sorter_slice,cell_area_um2,4666.69
sorter_slice,core_area_um2,20820.2
sorter_slice,die_area_um2,21471.1
sorter_slice,excepted_endpoints,0
sorter_slice,exceptions,2
sorter_slice,hold_slack_ns,-0.002619
sorter_slice,period_ns,0.943
sorter_slice,power_mw,40.7292
sorter_slice,setup_slack_ns,-0.167435
sorter_slice,synth_cells,24618
sorter_slice,timed_endpoints,26902
sorter_slice,wire_length_um,444970
sorter_slice_eco,bench_latency_cycles,10
sorter_slice_eco,bench_quads_per_kcycle,2000
sorter_slice_eco,cell_area_um2,4676.9
sorter_slice_eco,core_area_um2,20820.2
sorter_slice_eco,die_area_um2,21471.1
sorter_slice_eco,eco_cells_changed,98
sorter_slice_eco,excepted_endpoints,0
sorter_slice_eco,exceptions,2
sorter_slice_eco,hold_slack_ns,-0.005669
sorter_slice_eco,period_ns,0.943
sorter_slice_eco,power_mw,40.7226
sorter_slice_eco,setup_slack_ns,-0.440782
sorter_slice_eco,synth_cells,24703
sorter_slice_eco,timed_endpoints,26918
sorter_slice_eco,wire_length_um,449334
wave_assembler,bench_latency_cycles,10
wave_assembler,bench_quads_per_kcycle,2000
wave_assembler,cell_area_um2,8607.74
wave_assembler,core_area_um2,20455.5
wave_assembler,die_area_um2,21150.6
wave_assembler,excepted_endpoints,0
wave_assembler,exceptions,2
wave_assembler,hold_slack_ns,0.000537
wave_assembler,period_ns,0.943
wave_assembler,power_mw,34.4802
wave_assembler,setup_slack_ns,-0.094743
wave_assembler,synth_cells,35641
wave_assembler,timed_endpoints,53998
wave_assembler,wire_length_um,683206
wave_merger,bench_latency_cycles,10
wave_merger,bench_quads_per_kcycle,2000
wave_merger,cell_area_um2,1950.82
wave_merger,core_area_um2,149859
wave_merger,die_area_um2,160273
wave_merger,excepted_endpoints,894
wave_merger,exceptions,17
wave_merger,hold_slack_ns,-0.020481
wave_merger,max_delays_ns,0.943
wave_merger,period_ns,0.943
wave_merger,power_mw,211.511
wave_merger,setup_slack_ns,-0.054738
wave_merger,synth_cells,5951
wave_merger,timed_endpoints,19240
wave_merger,wire_length_um,563096
wave_merger_eco,bench_latency_cycles,10
wave_merger_eco,bench_quads_per_kcycle,2000
wave_merger_eco,cell_area_um2,1950.82
wave_merger_eco,core_area_um2,149859
wave_merger_eco,die_area_um2,160273
wave_merger_eco,excepted_endpoints,894
wave_merger_eco,exceptions,17
wave_merger_eco,hold_slack_ns,-0.020181
wave_merger_eco,max_delays_ns,0.943
wave_merger_eco,period_ns,0.943
wave_merger_eco,power_mw,211.43
wave_merger_eco,setup_slack_ns,-0.15187
wave_merger_eco,synth_cells,5951
wave_merger_eco,timed_endpoints,19240
wave_merger_eco,wire_length_um,563096
