name,figure,value
vfe,bench_access_rate_pct,100
vfe,bench_doorbell_latency_cycles,5
vfe,bench_read_latency_cycles,5
vfe,bench_same_macro_write_rate_pct,50
vfe,cell_area_um2,4697.87
vfe,core_area_um2,40339.4
vfe,die_area_um2,41575.7
vfe,excepted_endpoints,15214
vfe,exceptions,17
vfe,hold_slack_ns,0.006487
vfe,max_delays_ns,1
vfe,period_ns,1.176
vfe,power_mw,103.729
vfe,setup_slack_ns,0.128617
vfe,synth_cells,18973
vfe,timed_endpoints,41335
vfe,wire_length_um,482937
vfe_1ghz,bench_access_rate_pct,100
vfe_1ghz,bench_doorbell_latency_cycles,5
vfe_1ghz,bench_read_latency_cycles,5
vfe_1ghz,bench_same_macro_write_rate_pct,50
vfe_1ghz,cell_area_um2,4788.36
vfe_1ghz,core_area_um2,40339.4
vfe_1ghz,die_area_um2,41575.7
vfe_1ghz,excepted_endpoints,15250
vfe_1ghz,exceptions,17
vfe_1ghz,hold_slack_ns,0.00556
vfe_1ghz,max_delays_ns,0.8
vfe_1ghz,period_ns,1
vfe_1ghz,power_mw,121.577
vfe_1ghz,setup_slack_ns,0.01415
vfe_1ghz,synth_cells,19500
vfe_1ghz,timed_endpoints,41425
vfe_1ghz,wire_length_um,516568
vfe_compact,bench_access_rate_pct,100
vfe_compact,bench_doorbell_latency_cycles,5
vfe_compact,bench_read_latency_cycles,5
vfe_compact,bench_same_macro_write_rate_pct,50
vfe_compact,cell_area_um2,4801.37
vfe_compact,core_area_um2,32069.7
vfe_compact,die_area_um2,33452.5
vfe_compact,excepted_endpoints,15250
vfe_compact,exceptions,17
vfe_compact,hold_slack_ns,0.005059
vfe_compact,max_delays_ns,1
vfe_compact,period_ns,1.176
vfe_compact,power_mw,103.792
vfe_compact,setup_slack_ns,0.092432
vfe_compact,synth_cells,19244
vfe_compact,timed_endpoints,41425
vfe_compact,wire_length_um,575681
vfe_eco,bench_access_rate_pct,100
vfe_eco,bench_doorbell_latency_cycles,5
vfe_eco,bench_read_latency_cycles,5
vfe_eco,bench_same_macro_write_rate_pct,50
vfe_eco,cell_area_um2,4750.12
vfe_eco,core_area_um2,40339.4
vfe_eco,die_area_um2,41575.7
vfe_eco,eco_changed_pct,0
vfe_eco,excepted_endpoints,15248
vfe_eco,exceptions,17
vfe_eco,hold_slack_ns,0.006487
vfe_eco,max_delays_ns,1
vfe_eco,period_ns,1.176
vfe_eco,power_mw,103.673
vfe_eco,setup_slack_ns,0.115364
vfe_eco,synth_cells,19214
vfe_eco,timed_endpoints,41420
vfe_eco,wire_length_um,490999
vfe_lp,bench_access_rate_pct,100
vfe_lp,bench_doorbell_latency_cycles,5
vfe_lp,bench_read_latency_cycles,5
vfe_lp,bench_same_macro_write_rate_pct,50
vfe_lp,cell_area_um2,4752.38
vfe_lp,core_area_um2,40339.4
vfe_lp,die_area_um2,41575.7
vfe_lp,excepted_endpoints,15294
vfe_lp,exceptions,17
vfe_lp,hold_slack_ns,0.007663
vfe_lp,max_delays_ns,1
vfe_lp,period_ns,1.176
vfe_lp,power_mw,54.6983
vfe_lp,setup_slack_ns,0.105955
vfe_lp,synth_cells,18869
vfe_lp,timed_endpoints,41491
vfe_lp,wire_length_um,505704
vfe_metal,bench_access_rate_pct,100
vfe_metal,bench_doorbell_latency_cycles,5
vfe_metal,bench_read_latency_cycles,5
vfe_metal,bench_same_macro_write_rate_pct,50
vfe_metal,cell_area_um2,4750.12
vfe_metal,core_area_um2,40339.4
vfe_metal,die_area_um2,41575.7
vfe_metal,excepted_endpoints,15250
vfe_metal,exceptions,17
vfe_metal,hold_slack_ns,0.006487
vfe_metal,max_delays_ns,1
vfe_metal,metal_cells_changed,0
vfe_metal,period_ns,1.176
vfe_metal,power_mw,103.675
vfe_metal,setup_slack_ns,0.070113
vfe_metal,synth_cells,19244
vfe_metal,timed_endpoints,41425
vfe_metal,wire_length_um,491974
