name,figure,value
vfe,bench_access_rate_pct,100
vfe,bench_doorbell_latency_cycles,5
vfe,bench_read_latency_cycles,5
vfe,bench_same_macro_write_rate_pct,50
vfe,cell_area_um2,4721.98
vfe,core_area_um2,40339.4
vfe,die_area_um2,41575.7
vfe,excepted_endpoints,378
vfe,exceptions,16
vfe,hold_slack_ns,0.00606
vfe,max_delays_ns,1
vfe,period_ns,1.176
vfe,power_mw,103.788
vfe,setup_slack_ns,0.081106
vfe,synth_cells,19187
vfe,timed_endpoints,34089
vfe,wire_length_um,452162
