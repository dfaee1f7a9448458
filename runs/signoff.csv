name,figure,value
vfe,bench_access_rate_pct,100
vfe,bench_doorbell_latency_cycles,5
vfe,bench_read_latency_cycles,5
vfe,bench_same_macro_write_rate_pct,50
vfe,cell_area_um2,4988.55
vfe,core_area_um2,40339.4
vfe,die_area_um2,41575.7
vfe,excepted_endpoints,378
vfe,exceptions,16
vfe,hold_slack_ns,0.005448
vfe,max_delays_ns,1
vfe,period_ns,1.176
vfe,power_mw,104.022
vfe,setup_slack_ns,0.120572
vfe,synth_cells,18613
vfe,timed_endpoints,34073
vfe,wire_length_um,425172
