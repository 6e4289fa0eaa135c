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
mlse_top,top-s11,PASS,bench_decisions_per_cycle,14.0
mlse_top,top-s11,PASS,bench_latency_cycles,258.0
mlse_top,top-s11,PASS,bench_latency_spread_cycles,0.0
mlse_top,top-s11,PASS,synth_cells,7196
mlse_top,top-s11,PASS,die_area_um2,122888.4048
mlse_top,top-s11,PASS,core_area_um2,121208.7888
mlse_top,top-s11,PASS,cell_area_um2,2161.60164
mlse_top,top-s11,PASS,wire_length_um,445496.71
mlse_top,top-s11,PASS,power_mw,214.3934169508359
mlse_top,top-s11,PASS,period_ns,1.054
mlse_top,top-s11,PASS,setup_slack_ns,0.016448
mlse_top,top-s11,PASS,hold_slack_ns,0.007665
mlse_top,top-s11,PASS,timed_endpoints,10472
mlse_top,top-s11,PASS,exceptions,13
mlse_top,top-s11,PASS,excepted_endpoints,1960
mlse_top,top-s11,PASS,max_delays_ns,33.162
