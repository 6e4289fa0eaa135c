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
mlse_top,top-q7,PARTIAL,bench_decisions_per_cycle,14.0
mlse_top,top-q7,PARTIAL,bench_latency_cycles,258.0
mlse_top,top-q7,PARTIAL,bench_latency_spread_cycles,0.0
mlse_top,top-q7,PARTIAL,synth_cells,7196
mlse_top,top-q7,PARTIAL,die_area_um2,122888.4048
mlse_top,top-q7,PARTIAL,core_area_um2,121208.7888
mlse_top,top-q7,PARTIAL,cell_area_um2,2120.82138
mlse_top,top-q7,PARTIAL,wire_length_um,445308.094
mlse_top,top-q7,PARTIAL,power_mw,214.37975388205257
mlse_top,top-q7,PARTIAL,period_ns,1.054
mlse_top,top-q7,PARTIAL,setup_slack_ns,-0.036235
mlse_top,top-q7,PARTIAL,hold_slack_ns,0.012923
mlse_top,top-q7,PARTIAL,timed_endpoints,10472
mlse_top,top-q7,PARTIAL,exceptions,13
mlse_top,top-q7,PARTIAL,excepted_endpoints,1960
mlse_top,top-q7,PARTIAL,max_delays_ns,33.162
