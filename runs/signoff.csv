name,figure,value
bantry_vsu,bench_cycles,12608
bantry_vsu,bench_full_end_ns,11693
bantry_vsu,bench_full_start_ns,1685
bantry_vsu,bench_idle_end_ns,14010
bantry_vsu,bench_idle_start_ns,12342
bantry_vsu,bench_store_rate_pct,100
bantry_vsu,bench_viol_latency_cycles,6
bantry_vsu,cell_area_um2,11039.7
bantry_vsu,core_area_um2,24984.7
bantry_vsu,die_area_um2,26685.3
bantry_vsu,excepted_endpoints,134
bantry_vsu,exceptions,10
bantry_vsu,hold_slack_ns,0.010647
bantry_vsu,max_delays_ns,1
bantry_vsu,period_ns,1.111
bantry_vsu,power_mw,88.845
bantry_vsu,setup_slack_ns,0.012396
bantry_vsu,synth_cells,64919
bantry_vsu,timed_endpoints,44512
bantry_vsu,wire_length_um,669562
