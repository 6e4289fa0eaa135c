name,run,verdict,figure,value
mlse_tile,rel-1.2,PASS,bench_decisions_per_cycle,14.0
mlse_tile,rel-1.2,PASS,bench_latency_cycles,258.0
mlse_tile,rel-1.2,PASS,bench_latency_spread_cycles,0.0
mlse_tile,rel-1.2,PASS,synth_cells,45815
mlse_tile,rel-1.2,PASS,die_area_um2,10173.3408
mlse_tile,rel-1.2,PASS,core_area_um2,9741.7728
mlse_tile,rel-1.2,PASS,cell_area_um2,6210.5697
mlse_tile,rel-1.2,PASS,wire_length_um,171751.549
mlse_tile,rel-1.2,PASS,power_mw,6.573105424974912
mlse_tile,rel-1.2,PASS,period_ns,1.054
mlse_tile,rel-1.2,PASS,setup_slack_ns,0.018346
mlse_tile,rel-1.2,PASS,hold_slack_ns,0.002983
mlse_tile,rel-1.2,PASS,timed_endpoints,18586
mlse_tile,rel-1.2,PASS,exceptions,4
mlse_tile,rel-1.2,PASS,excepted_endpoints,0
mlse_top,rel-1.2,PASS,bench_decisions_per_cycle,14.0
mlse_top,rel-1.2,PASS,bench_latency_cycles,258.0
mlse_top,rel-1.2,PASS,bench_latency_spread_cycles,0.0
mlse_top,rel-1.2,PASS,synth_cells,7203
mlse_top,rel-1.2,PASS,die_area_um2,122888.4048
mlse_top,rel-1.2,PASS,core_area_um2,121208.7888
mlse_top,rel-1.2,PASS,cell_area_um2,2292.93828
mlse_top,rel-1.2,PASS,wire_length_um,466707.015
mlse_top,rel-1.2,PASS,power_mw,70.4747415047352
mlse_top,rel-1.2,PASS,period_ns,1.054
mlse_top,rel-1.2,PASS,setup_slack_ns,0.001508
mlse_top,rel-1.2,PASS,hold_slack_ns,0.012317
mlse_top,rel-1.2,PASS,timed_endpoints,10486
mlse_top,rel-1.2,PASS,exceptions,13
mlse_top,rel-1.2,PASS,excepted_endpoints,1962
mlse_top,rel-1.2,PASS,max_delays_ns,33.162
