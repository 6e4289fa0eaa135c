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
mlse_top,bench_decisions_per_cycle,14
mlse_top,bench_latency_cycles,255
mlse_top,bench_latency_spread_cycles,0
mlse_top,cell_area_um2,1676.36
mlse_top,core_area_um2,120102
mlse_top,die_area_um2,121737
mlse_top,excepted_endpoints,1538
mlse_top,exceptions,12
mlse_top,hold_slack_ns,-0.034863
mlse_top,max_delays_ns,11.054
mlse_top,period_ns,1.054
mlse_top,power_mw,210.698
mlse_top,setup_slack_ns,-0.188091
mlse_top,synth_cells,5307
mlse_top,timed_endpoints,7869
mlse_top,wire_length_um,312059
