name,figure,value
stlb,bench_cycles,3368
stlb,bench_idle_end_ns,6733.75
stlb,bench_idle_start_ns,483.75
stlb,bench_lookup_rate_pct,100
stlb,bench_workload_end_ns,8137.5
stlb,bench_workload_start_ns,4388.37
stlb,cell_area_um2,8215.82
stlb,core_area_um2,25227.3
stlb,die_area_um2,28122.7
stlb,excepted_endpoints,11648
stlb,exceptions,11
stlb,hold_slack_ns,0.017144
stlb,max_delays_ns,11.25
stlb,period_ns,1.25
stlb,power_mw,30.4619
stlb,setup_slack_ns,0.15174
stlb,stdcell_power_mw,7.72534
stlb,synth_cells,44596
stlb,timed_endpoints,37593
stlb,wire_length_um,565294
stlb_1ghz,bench_cycles,3450
stlb_1ghz,bench_idle_end_ns,5403
stlb_1ghz,bench_idle_start_ns,403
stlb_1ghz,bench_lookup_rate_pct,100
stlb_1ghz,bench_workload_end_ns,6768
stlb_1ghz,bench_workload_start_ns,3768.37
stlb_1ghz,cell_area_um2,8446.65
stlb_1ghz,core_area_um2,25227.3
stlb_1ghz,die_area_um2,28122.7
stlb_1ghz,excepted_endpoints,11648
stlb_1ghz,exceptions,11
stlb_1ghz,hold_slack_ns,0.024951
stlb_1ghz,max_delays_ns,11
stlb_1ghz,period_ns,1
stlb_1ghz,power_mw,37.3017
stlb_1ghz,setup_slack_ns,0.062732
stlb_1ghz,stdcell_power_mw,9.35268
stlb_1ghz,synth_cells,46264
stlb_1ghz,timed_endpoints,37593
stlb_1ghz,wire_length_um,563760
stlb_1ghz_eco,bench_cycles,3450
stlb_1ghz_eco,bench_idle_end_ns,5403
stlb_1ghz_eco,bench_idle_start_ns,403
stlb_1ghz_eco,bench_lookup_rate_pct,100
stlb_1ghz_eco,bench_workload_end_ns,6748
stlb_1ghz_eco,bench_workload_start_ns,3748.37
stlb_1ghz_eco,cell_area_um2,8223.7
stlb_1ghz_eco,core_area_um2,25227.3
stlb_1ghz_eco,die_area_um2,28122.7
stlb_1ghz_eco,excepted_endpoints,11614
stlb_1ghz_eco,exceptions,11
stlb_1ghz_eco,hold_slack_ns,0.015366
stlb_1ghz_eco,max_delays_ns,11
stlb_1ghz_eco,period_ns,1
stlb_1ghz_eco,power_mw,37.3266
stlb_1ghz_eco,setup_slack_ns,0.048837
stlb_1ghz_eco,stdcell_power_mw,9.41954
stlb_1ghz_eco,synth_cells,44754
stlb_1ghz_eco,timed_endpoints,37521
stlb_1ghz_eco,wire_length_um,554461
stlb_base,bench_cycles,3368
stlb_base,bench_idle_end_ns,6740
stlb_base,bench_idle_start_ns,490
stlb_base,bench_lookup_rate_pct,100
stlb_base,bench_workload_end_ns,8137.5
stlb_base,bench_workload_start_ns,4388.37
stlb_base,cell_area_um2,8224.46
stlb_base,core_area_um2,25227.3
stlb_base,die_area_um2,28122.7
stlb_base,excepted_endpoints,11612
stlb_base,exceptions,11
stlb_base,hold_slack_ns,0.018415
stlb_base,max_delays_ns,11.25
stlb_base,period_ns,1.25
stlb_base,power_mw,30.3725
stlb_base,setup_slack_ns,0.150461
stlb_base,stdcell_power_mw,7.61523
stlb_base,synth_cells,45042
stlb_base,timed_endpoints,37517
stlb_base,wire_length_um,550695
stlb_compact,bench_cycles,3368
stlb_compact,bench_idle_end_ns,6733.75
stlb_compact,bench_idle_start_ns,483.75
stlb_compact,bench_lookup_rate_pct,100
stlb_compact,bench_workload_end_ns,8137.5
stlb_compact,bench_workload_start_ns,4388.37
stlb_compact,cell_area_um2,8039.79
stlb_compact,core_area_um2,23201.6
stlb_compact,die_area_um2,23882.5
stlb_compact,excepted_endpoints,11648
stlb_compact,exceptions,11
stlb_compact,hold_slack_ns,0.020813
stlb_compact,max_delays_ns,11.25
stlb_compact,period_ns,1.25
stlb_compact,power_mw,30.1201
stlb_compact,setup_slack_ns,0.177042
stlb_compact,stdcell_power_mw,7.3827
stlb_compact,synth_cells,44596
stlb_compact,timed_endpoints,37593
stlb_compact,wire_length_um,528796
stlb_compact_eco,bench_cycles,3368
stlb_compact_eco,bench_idle_end_ns,6740
stlb_compact_eco,bench_idle_start_ns,490
stlb_compact_eco,bench_lookup_rate_pct,100
stlb_compact_eco,bench_workload_end_ns,8137.5
stlb_compact_eco,bench_workload_start_ns,4388.37
stlb_compact_eco,cell_area_um2,8067.76
stlb_compact_eco,core_area_um2,23201.6
stlb_compact_eco,die_area_um2,23882.5
stlb_compact_eco,excepted_endpoints,11616
stlb_compact_eco,exceptions,11
stlb_compact_eco,hold_slack_ns,0.016579
stlb_compact_eco,max_delays_ns,11.25
stlb_compact_eco,period_ns,1.25
stlb_compact_eco,power_mw,30.1086
stlb_compact_eco,setup_slack_ns,0.0088
stlb_compact_eco,stdcell_power_mw,7.35651
stlb_compact_eco,synth_cells,44754
stlb_compact_eco,timed_endpoints,37522
stlb_compact_eco,wire_length_um,539004
stlb_eco_draw,bench_cycles,3368
stlb_eco_draw,bench_idle_end_ns,6740
stlb_eco_draw,bench_idle_start_ns,490
stlb_eco_draw,bench_lookup_rate_pct,100
stlb_eco_draw,bench_workload_end_ns,8137.5
stlb_eco_draw,bench_workload_start_ns,4388.37
stlb_eco_draw,cell_area_um2,8104.56
stlb_eco_draw,core_area_um2,25227.3
stlb_eco_draw,die_area_um2,28122.7
stlb_eco_draw,excepted_endpoints,11616
stlb_eco_draw,exceptions,11
stlb_eco_draw,hold_slack_ns,0.014529
stlb_eco_draw,max_delays_ns,11.25
stlb_eco_draw,period_ns,1.25
stlb_eco_draw,power_mw,30.308
stlb_eco_draw,setup_slack_ns,0.135184
stlb_eco_draw,synth_cells,44754
stlb_eco_draw,timed_endpoints,37522
stlb_eco_draw,wire_length_um,560526
