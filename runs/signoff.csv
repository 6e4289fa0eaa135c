name,run,verdict,figure,value
mlse_tile,tile-s6,PASS,bench_decisions_per_cycle,14.0
mlse_tile,tile-s6,PASS,bench_latency_cycles,258.0
mlse_tile,tile-s6,PASS,bench_latency_spread_cycles,0.0
mlse_tile,tile-s6,PASS,synth_cells,45690
mlse_tile,tile-s6,PASS,die_area_um2,10173.3408
mlse_tile,tile-s6,PASS,core_area_um2,9741.7728
mlse_tile,tile-s6,PASS,cell_area_um2,6173.34696
mlse_tile,tile-s6,PASS,wire_length_um,166689.879
mlse_tile,tile-s6,PASS,power_mw,23.147364654624276
mlse_tile,tile-s6,PASS,period_ns,1.054
mlse_tile,tile-s6,PASS,setup_slack_ns,0.002408
mlse_tile,tile-s6,PASS,hold_slack_ns,0.006678
mlse_tile,tile-s6,PASS,timed_endpoints,18490
mlse_tile,tile-s6,PASS,exceptions,4
mlse_tile,tile-s6,PASS,excepted_endpoints,0
mlse_top,top-s2,OPEN,bench_decisions_per_cycle,14.0
mlse_top,top-s2,OPEN,bench_latency_cycles,255.0
mlse_top,top-s2,OPEN,bench_latency_spread_cycles,0.0
mlse_top,top-s2,OPEN,synth_cells,5307
mlse_top,top-s2,OPEN,die_area_um2,121737.168
mlse_top,top-s2,OPEN,core_area_um2,120101.8752
mlse_top,top-s2,OPEN,cell_area_um2,1676.36466
mlse_top,top-s2,OPEN,wire_length_um,312058.662
mlse_top,top-s2,OPEN,power_mw,210.69758686057656
mlse_top,top-s2,OPEN,period_ns,1.054
mlse_top,top-s2,OPEN,setup_slack_ns,-0.188091
mlse_top,top-s2,OPEN,hold_slack_ns,-0.034863
mlse_top,top-s2,OPEN,timed_endpoints,7869
mlse_top,top-s2,OPEN,exceptions,12
mlse_top,top-s2,OPEN,excepted_endpoints,1538
mlse_top,top-s2,OPEN,max_delays_ns,11.054
