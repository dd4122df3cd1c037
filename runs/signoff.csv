name,figure,value
slsc,bench_cycles_per_pixel,32
slsc,bench_pixel_latency_cycles,64
slsc,cell_area_um2,654365
slsc,core_area_um2,4.10253e+06
slsc,die_area_um2,4.19794e+06
slsc,eco_cells_changed,24
slsc,excepted_endpoints,14
slsc,exceptions,9
slsc,hold_slack_ns,0.032287
slsc,max_delays_ns,3
slsc,period_ns,7.518
slsc,power_mw,95.0854
slsc,setup_slack_ns,0.650975
slsc,synth_cells,38481
slsc,timed_endpoints,18648
slsc,wire_length_um,3.68749e+06
slsc_160,bench_cycles_per_pixel,32
slsc_160,bench_pixel_latency_cycles,64
slsc_160,cell_area_um2,671838
slsc_160,core_area_um2,4.10253e+06
slsc_160,die_area_um2,4.19794e+06
slsc_160,excepted_endpoints,14
slsc_160,exceptions,8
slsc_160,hold_slack_ns,0.074027
slsc_160,max_delays_ns,3
slsc_160,period_ns,6.25
slsc_160,power_mw,115.95
slsc_160,setup_slack_ns,0.11733
slsc_160,synth_cells,38197
slsc_160,timed_endpoints,22954
slsc_160,wire_length_um,3.54242e+06
slsc_160c,bench_cycles_per_pixel,32
slsc_160c,bench_pixel_latency_cycles,64
slsc_160c,cell_area_um2,671909
slsc_160c,core_area_um2,4.10253e+06
slsc_160c,die_area_um2,4.19794e+06
slsc_160c,eco_cells_changed,31
slsc_160c,excepted_endpoints,14
slsc_160c,exceptions,8
slsc_160c,hold_slack_ns,0.07375
slsc_160c,max_delays_ns,3
slsc_160c,period_ns,6.25
slsc_160c,power_mw,115.983
slsc_160c,setup_slack_ns,0.1225
slsc_160c,synth_cells,38165
slsc_160c,timed_endpoints,22962
slsc_160c,wire_length_um,3.55052e+06
slsc_160e,bench_cycles_per_pixel,32
slsc_160e,bench_pixel_latency_cycles,64
slsc_160e,cell_area_um2,671909
slsc_160e,core_area_um2,4.10253e+06
slsc_160e,die_area_um2,4.19794e+06
slsc_160e,eco_cells_changed,24
slsc_160e,excepted_endpoints,14
slsc_160e,exceptions,8
slsc_160e,hold_slack_ns,0.073762
slsc_160e,max_delays_ns,3
slsc_160e,period_ns,6.25
slsc_160e,power_mw,115.988
slsc_160e,setup_slack_ns,0.122498
slsc_160e,synth_cells,38165
slsc_160e,timed_endpoints,22954
slsc_160e,wire_length_um,3.55507e+06
slsc_compact,bench_cycles_per_pixel,32
slsc_compact,bench_pixel_latency_cycles,64
slsc_compact,cell_area_um2,659048
slsc_compact,core_area_um2,3.26857e+06
slsc_compact,die_area_um2,3.35379e+06
slsc_compact,excepted_endpoints,14
slsc_compact,exceptions,8
slsc_compact,hold_slack_ns,0.056194
slsc_compact,max_delays_ns,3
slsc_compact,period_ns,7.518
slsc_compact,power_mw,93.2586
slsc_compact,setup_slack_ns,0.216218
slsc_compact,synth_cells,37360
slsc_compact,timed_endpoints,23119
slsc_compact,wire_length_um,2.98847e+06
slsc_compact_d,bench_cycles_per_pixel,32
slsc_compact_d,bench_pixel_latency_cycles,64
slsc_compact_d,cell_area_um2,659048
slsc_compact_d,core_area_um2,3.26857e+06
slsc_compact_d,die_area_um2,3.35379e+06
slsc_compact_d,eco_cells_changed,24
slsc_compact_d,excepted_endpoints,14
slsc_compact_d,exceptions,8
slsc_compact_d,hold_slack_ns,0.056245
slsc_compact_d,max_delays_ns,3
slsc_compact_d,period_ns,7.518
slsc_compact_d,power_mw,93.2746
slsc_compact_d,setup_slack_ns,0.215976
slsc_compact_d,synth_cells,37711
slsc_compact_d,timed_endpoints,23130
slsc_compact_d,wire_length_um,2.99589e+06
slsc_eco,bench_cycles_per_pixel,32
slsc_eco,bench_pixel_latency_cycles,64
slsc_eco,cell_area_um2,658203
slsc_eco,core_area_um2,4.10253e+06
slsc_eco,die_area_um2,4.19794e+06
slsc_eco,eco_cells_changed,328
slsc_eco,excepted_endpoints,14
slsc_eco,exceptions,9
slsc_eco,hold_slack_ns,0.031505
slsc_eco,max_delays_ns,3
slsc_eco,period_ns,7.518
slsc_eco,power_mw,95.2276
slsc_eco,setup_slack_ns,0.620605
slsc_eco,synth_cells,38721
slsc_eco,timed_endpoints,18660
slsc_eco,wire_length_um,3.70798e+06
slsc_eco_e,bench_cycles_per_pixel,32
slsc_eco_e,bench_pixel_latency_cycles,64
slsc_eco_e,cell_area_um2,658284
slsc_eco_e,core_area_um2,4.10253e+06
slsc_eco_e,die_area_um2,4.19794e+06
slsc_eco_e,eco_cells_changed,33
slsc_eco_e,excepted_endpoints,14
slsc_eco_e,exceptions,9
slsc_eco_e,hold_slack_ns,0.031343
slsc_eco_e,max_delays_ns,3
slsc_eco_e,period_ns,7.518
slsc_eco_e,power_mw,95.2243
slsc_eco_e,setup_slack_ns,0.620595
slsc_eco_e,synth_cells,38721
slsc_eco_e,timed_endpoints,18652
slsc_eco_e,wire_length_um,3.70818e+06
slsc_sp,bench_cycles_per_pixel,32
slsc_sp,bench_pixel_latency_cycles,64
slsc_sp,cell_area_um2,615414
slsc_sp,core_area_um2,3.10271e+06
slsc_sp,die_area_um2,3.18576e+06
slsc_sp,excepted_endpoints,14
slsc_sp,exceptions,8
slsc_sp,hold_slack_ns,0.08336
slsc_sp,max_delays_ns,3
slsc_sp,period_ns,7.518
slsc_sp,power_mw,72.6471
slsc_sp,setup_slack_ns,0.564287
slsc_sp,synth_cells,32615
slsc_sp,timed_endpoints,23725
slsc_sp,wire_length_um,2.32966e+06
slsc_sp_small,bench_cycles_per_pixel,32
slsc_sp_small,bench_pixel_latency_cycles,64
slsc_sp_small,cell_area_um2,616713
slsc_sp_small,core_area_um2,2.81649e+06
slsc_sp_small,die_area_um2,2.89565e+06
slsc_sp_small,excepted_endpoints,14
slsc_sp_small,exceptions,8
slsc_sp_small,hold_slack_ns,0.059431
slsc_sp_small,max_delays_ns,3
slsc_sp_small,period_ns,7.518
slsc_sp_small,power_mw,72.7302
slsc_sp_small,setup_slack_ns,0.429461
slsc_sp_small,synth_cells,32615
slsc_sp_small,timed_endpoints,23725
slsc_sp_small,wire_length_um,2.24419e+06
