name,figure,value
vfe,bench_access_rate_pct,100
vfe,bench_doorbell_latency_cycles,5
vfe,bench_read_latency_cycles,5
vfe,bench_same_macro_write_rate_pct,50
vfe,cell_area_um2,4665.77
vfe,core_area_um2,40339.4
vfe,die_area_um2,41575.7
vfe,excepted_endpoints,378
vfe,exceptions,16
vfe,hold_slack_ns,0.00662
vfe,max_delays_ns,1
vfe,period_ns,1.176
vfe,power_mw,103.933
vfe,setup_slack_ns,0.151209
vfe,synth_cells,19187
vfe,timed_endpoints,34089
vfe,wire_length_um,449574
vfe_1ghz,bench_access_rate_pct,100
vfe_1ghz,bench_doorbell_latency_cycles,5
vfe_1ghz,bench_read_latency_cycles,5
vfe_1ghz,bench_same_macro_write_rate_pct,50
vfe_1ghz,cell_area_um2,4695.91
vfe_1ghz,core_area_um2,40339.4
vfe_1ghz,die_area_um2,41575.7
vfe_1ghz,excepted_endpoints,378
vfe_1ghz,exceptions,16
vfe_1ghz,hold_slack_ns,0.005464
vfe_1ghz,max_delays_ns,0.8
vfe_1ghz,period_ns,1
vfe_1ghz,power_mw,121.411
vfe_1ghz,setup_slack_ns,0.017787
vfe_1ghz,synth_cells,19157
vfe_1ghz,timed_endpoints,34161
vfe_1ghz,wire_length_um,475401
vfe_compact,bench_access_rate_pct,100
vfe_compact,bench_doorbell_latency_cycles,5
vfe_compact,bench_read_latency_cycles,5
vfe_compact,bench_same_macro_write_rate_pct,50
vfe_compact,cell_area_um2,4784.38
vfe_compact,core_area_um2,32069.7
vfe_compact,die_area_um2,33452.5
vfe_compact,excepted_endpoints,378
vfe_compact,exceptions,16
vfe_compact,hold_slack_ns,0.006611
vfe_compact,max_delays_ns,1
vfe_compact,period_ns,1.176
vfe_compact,power_mw,104.043
vfe_compact,setup_slack_ns,0.1426
vfe_compact,synth_cells,19320
vfe_compact,timed_endpoints,34161
vfe_compact,wire_length_um,555121
vfe_eco,bench_access_rate_pct,100
vfe_eco,bench_doorbell_latency_cycles,5
vfe_eco,bench_read_latency_cycles,5
vfe_eco,bench_same_macro_write_rate_pct,50
vfe_eco,cell_area_um2,4725.03
vfe_eco,core_area_um2,40339.4
vfe_eco,die_area_um2,41575.7
vfe_eco,eco_changed_pct,0.0584646
vfe_eco,excepted_endpoints,378
vfe_eco,exceptions,16
vfe_eco,hold_slack_ns,0.006616
vfe_eco,max_delays_ns,1
vfe_eco,period_ns,1.176
vfe_eco,power_mw,103.883
vfe_eco,setup_slack_ns,0.122535
vfe_eco,synth_cells,19340
vfe_eco,timed_endpoints,34157
vfe_eco,wire_length_um,456858
vfe_lp,bench_access_rate_pct,100
vfe_lp,bench_doorbell_latency_cycles,5
vfe_lp,bench_read_latency_cycles,5
vfe_lp,bench_same_macro_write_rate_pct,50
vfe_lp,cell_area_um2,4676.84
vfe_lp,core_area_um2,40339.4
vfe_lp,die_area_um2,41575.7
vfe_lp,excepted_endpoints,378
vfe_lp,exceptions,16
vfe_lp,hold_slack_ns,0.00652
vfe_lp,max_delays_ns,1
vfe_lp,period_ns,1.176
vfe_lp,power_mw,54.6547
vfe_lp,setup_slack_ns,0.145032
vfe_lp,synth_cells,19041
vfe_lp,timed_endpoints,34205
vfe_lp,wire_length_um,473059
vfe_metal,bench_access_rate_pct,100
vfe_metal,bench_doorbell_latency_cycles,5
vfe_metal,bench_read_latency_cycles,5
vfe_metal,bench_same_macro_write_rate_pct,50
vfe_metal,cell_area_um2,4725.03
vfe_metal,core_area_um2,40339.4
vfe_metal,die_area_um2,41575.7
vfe_metal,excepted_endpoints,378
vfe_metal,exceptions,16
vfe_metal,hold_slack_ns,0.006607
vfe_metal,max_delays_ns,1
vfe_metal,metal_cells_changed,0
vfe_metal,period_ns,1.176
vfe_metal,power_mw,103.884
vfe_metal,setup_slack_ns,0.049684
vfe_metal,synth_cells,19320
vfe_metal,timed_endpoints,34161
vfe_metal,wire_length_um,457837
