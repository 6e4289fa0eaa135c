name,figure,value
mlse_tile,bench_decisions_per_cycle,14
mlse_tile,bench_latency_cycles,255
mlse_tile,bench_latency_spread_cycles,0
mlse_tile,cell_area_um2,6160.37
mlse_tile,core_area_um2,9872.41
mlse_tile,die_area_um2,10306.3
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,4
mlse_tile,hold_slack_ns,0.00456
mlse_tile,period_ns,1.054
mlse_tile,power_mw,23.0911
mlse_tile,setup_slack_ns,0.012495
mlse_tile,synth_cells,45690
mlse_tile,timed_endpoints,18490
mlse_tile,wire_length_um,166288
