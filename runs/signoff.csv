name,run,verdict,figure,value
mlse_tile,tile-s9,PASS,bench_decisions_per_cycle,14.0
mlse_tile,tile-s9,PASS,bench_latency_cycles,258.0
mlse_tile,tile-s9,PASS,bench_latency_spread_cycles,0.0
mlse_tile,tile-s9,PASS,synth_cells,45690
mlse_tile,tile-s9,PASS,die_area_um2,10173.3408
mlse_tile,tile-s9,PASS,core_area_um2,9741.7728
mlse_tile,tile-s9,PASS,cell_area_um2,6173.34696
mlse_tile,tile-s9,PASS,wire_length_um,166689.879
mlse_tile,tile-s9,PASS,power_mw,23.14736926502578
mlse_tile,tile-s9,PASS,period_ns,1.054
mlse_tile,tile-s9,PASS,setup_slack_ns,0.002408
mlse_tile,tile-s9,PASS,hold_slack_ns,0.006678
mlse_tile,tile-s9,PASS,timed_endpoints,18490
mlse_tile,tile-s9,PASS,exceptions,4
mlse_tile,tile-s9,PASS,excepted_endpoints,0
mlse_top,top-s12,PASS,bench_decisions_per_cycle,14.0
mlse_top,top-s12,PASS,bench_latency_cycles,258.0
mlse_top,top-s12,PASS,bench_latency_spread_cycles,0.0
mlse_top,top-s12,PASS,synth_cells,7196
mlse_top,top-s12,PASS,die_area_um2,122888.4048
mlse_top,top-s12,PASS,core_area_um2,121208.7888
mlse_top,top-s12,PASS,cell_area_um2,2190.8637
mlse_top,top-s12,PASS,wire_length_um,415448.003
mlse_top,top-s12,PASS,power_mw,214.22051118262868
mlse_top,top-s12,PASS,period_ns,1.054
mlse_top,top-s12,PASS,setup_slack_ns,0.018637
mlse_top,top-s12,PASS,hold_slack_ns,0.010451
mlse_top,top-s12,PASS,timed_endpoints,10470
mlse_top,top-s12,PASS,exceptions,13
mlse_top,top-s12,PASS,excepted_endpoints,1958
mlse_top,top-s12,PASS,max_delays_ns,33.162
