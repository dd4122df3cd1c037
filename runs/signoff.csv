name,figure,value
slsc,bench_cycles_per_pixel,32
slsc,bench_pixel_latency_cycles,64
slsc,cell_area_um2,654151
slsc,core_area_um2,4.10253e+06
slsc,die_area_um2,4.19794e+06
slsc,excepted_endpoints,14
slsc,exceptions,9
slsc,hold_slack_ns,0.032287
slsc,max_delays_ns,3
slsc,period_ns,7.518
slsc,power_mw,95.0844
slsc,setup_slack_ns,1.06811
slsc,synth_cells,38242
slsc,timed_endpoints,18668
slsc,wire_length_um,3.68593e+06
slsc_160,bench_cycles_per_pixel,32
slsc_160,bench_pixel_latency_cycles,64
slsc_160,cell_area_um2,671624
slsc_160,core_area_um2,4.10253e+06
slsc_160,die_area_um2,4.19794e+06
slsc_160,excepted_endpoints,14
slsc_160,exceptions,8
slsc_160,hold_slack_ns,0.074027
slsc_160,max_delays_ns,3
slsc_160,period_ns,6.25
slsc_160,power_mw,115.948
slsc_160,setup_slack_ns,0.11733
slsc_160,synth_cells,37953
slsc_160,timed_endpoints,22974
slsc_160,wire_length_um,3.54128e+06
slsc_160c,bench_cycles_per_pixel,32
slsc_160c,bench_pixel_latency_cycles,64
slsc_160c,cell_area_um2,671695
slsc_160c,core_area_um2,4.10253e+06
slsc_160c,die_area_um2,4.19794e+06
slsc_160c,eco_cells_changed,7
slsc_160c,excepted_endpoints,14
slsc_160c,exceptions,8
slsc_160c,hold_slack_ns,0.07375
slsc_160c,max_delays_ns,3
slsc_160c,period_ns,6.25
slsc_160c,power_mw,115.981
slsc_160c,setup_slack_ns,0.1225
slsc_160c,synth_cells,38574
slsc_160c,timed_endpoints,22982
slsc_160c,wire_length_um,3.54938e+06
slsc_160e,bench_cycles_per_pixel,32
slsc_160e,bench_pixel_latency_cycles,64
slsc_160e,cell_area_um2,671695
slsc_160e,core_area_um2,4.10253e+06
slsc_160e,die_area_um2,4.19794e+06
slsc_160e,eco_cells_changed,0
slsc_160e,excepted_endpoints,14
slsc_160e,exceptions,8
slsc_160e,hold_slack_ns,0.073762
slsc_160e,max_delays_ns,3
slsc_160e,period_ns,6.25
slsc_160e,power_mw,115.986
slsc_160e,setup_slack_ns,0.122498
slsc_160e,synth_cells,38574
slsc_160e,timed_endpoints,22974
slsc_160e,wire_length_um,3.55393e+06
slsc_compact,bench_cycles_per_pixel,32
slsc_compact,bench_pixel_latency_cycles,64
slsc_compact,cell_area_um2,658834
slsc_compact,core_area_um2,3.26857e+06
slsc_compact,die_area_um2,3.35379e+06
slsc_compact,excepted_endpoints,14
slsc_compact,exceptions,8
slsc_compact,hold_slack_ns,0.056166
slsc_compact,max_delays_ns,3
slsc_compact,period_ns,7.518
slsc_compact,power_mw,93.2567
slsc_compact,setup_slack_ns,0.520205
slsc_compact,synth_cells,37373
slsc_compact,timed_endpoints,23139
slsc_compact,wire_length_um,2.98797e+06
slsc_compact_d,bench_cycles_per_pixel,32
slsc_compact_d,bench_pixel_latency_cycles,64
slsc_compact_d,cell_area_um2,658834
slsc_compact_d,core_area_um2,3.26857e+06
slsc_compact_d,die_area_um2,3.35379e+06
slsc_compact_d,eco_cells_changed,0
slsc_compact_d,excepted_endpoints,14
slsc_compact_d,exceptions,8
slsc_compact_d,hold_slack_ns,0.056204
slsc_compact_d,max_delays_ns,3
slsc_compact_d,period_ns,7.518
slsc_compact_d,power_mw,93.2726
slsc_compact_d,setup_slack_ns,0.520084
slsc_compact_d,synth_cells,37420
slsc_compact_d,timed_endpoints,23150
slsc_compact_d,wire_length_um,2.99539e+06
slsc_eco,bench_cycles_per_pixel,32
slsc_eco,bench_pixel_latency_cycles,64
slsc_eco,cell_area_um2,657989
slsc_eco,core_area_um2,4.10253e+06
slsc_eco,die_area_um2,4.19794e+06
slsc_eco,eco_cells_changed,304
slsc_eco,excepted_endpoints,14
slsc_eco,exceptions,9
slsc_eco,hold_slack_ns,0.031505
slsc_eco,max_delays_ns,3
slsc_eco,period_ns,7.518
slsc_eco,power_mw,95.2267
slsc_eco,setup_slack_ns,0.618697
slsc_eco,synth_cells,38416
slsc_eco,timed_endpoints,18680
slsc_eco,wire_length_um,3.70643e+06
slsc_eco_e,bench_cycles_per_pixel,32
slsc_eco_e,bench_pixel_latency_cycles,64
slsc_eco_e,cell_area_um2,658070
slsc_eco_e,core_area_um2,4.10253e+06
slsc_eco_e,die_area_um2,4.19794e+06
slsc_eco_e,eco_cells_changed,9
slsc_eco_e,excepted_endpoints,14
slsc_eco_e,exceptions,9
slsc_eco_e,hold_slack_ns,0.031343
slsc_eco_e,max_delays_ns,3
slsc_eco_e,period_ns,7.518
slsc_eco_e,power_mw,95.2233
slsc_eco_e,setup_slack_ns,0.618688
slsc_eco_e,synth_cells,38416
slsc_eco_e,timed_endpoints,18672
slsc_eco_e,wire_length_um,3.70663e+06
slsc_sp,bench_cycles_per_pixel,32
slsc_sp,bench_pixel_latency_cycles,64
slsc_sp,cell_area_um2,615200
slsc_sp,core_area_um2,3.10271e+06
slsc_sp,die_area_um2,3.18576e+06
slsc_sp,excepted_endpoints,14
slsc_sp,exceptions,8
slsc_sp,hold_slack_ns,0.083345
slsc_sp,max_delays_ns,3
slsc_sp,period_ns,7.518
slsc_sp,power_mw,72.6461
slsc_sp,setup_slack_ns,0.564251
slsc_sp,synth_cells,32658
slsc_sp,timed_endpoints,23745
slsc_sp,wire_length_um,2.32894e+06
slsc_sp_small,bench_cycles_per_pixel,32
slsc_sp_small,bench_pixel_latency_cycles,64
slsc_sp_small,cell_area_um2,616499
slsc_sp_small,core_area_um2,2.81649e+06
slsc_sp_small,die_area_um2,2.89565e+06
slsc_sp_small,excepted_endpoints,14
slsc_sp_small,exceptions,8
slsc_sp_small,hold_slack_ns,0.059431
slsc_sp_small,max_delays_ns,3
slsc_sp_small,period_ns,7.518
slsc_sp_small,power_mw,72.7294
slsc_sp_small,setup_slack_ns,0.429466
slsc_sp_small,synth_cells,32658
slsc_sp_small,timed_endpoints,23745
slsc_sp_small,wire_length_um,2.24357e+06
