name,run,verdict,figure,value
mlse_tile,tile-g1,PASS,bench_decisions_per_cycle,14.0
mlse_tile,tile-g1,PASS,bench_latency_cycles,258.0
mlse_tile,tile-g1,PASS,bench_latency_spread_cycles,0.0
mlse_tile,tile-g1,PASS,synth_cells,44844
mlse_tile,tile-g1,PASS,die_area_um2,9853.7472
mlse_tile,tile-g1,PASS,core_area_um2,9429.1776
mlse_tile,tile-g1,PASS,cell_area_um2,5645.69676
mlse_tile,tile-g1,PASS,wire_length_um,179555.683
mlse_tile,tile-g1,PASS,power_mw,19.526838628385278
mlse_tile,tile-g1,PASS,period_ns,1.054
mlse_tile,tile-g1,PASS,setup_slack_ns,0.008913
mlse_tile,tile-g1,PASS,hold_slack_ns,0.000219
mlse_tile,tile-g1,PASS,timed_endpoints,17050
mlse_tile,tile-g1,PASS,exceptions,4
mlse_tile,tile-g1,PASS,excepted_endpoints,0
mlse_top,top-g1,OPEN,bench_decisions_per_cycle,14.0
mlse_top,top-g1,OPEN,bench_latency_cycles,258.0
mlse_top,top-g1,OPEN,bench_latency_spread_cycles,0.0
mlse_top,top-g1,OPEN,synth_cells,7308
mlse_top,top-g1,OPEN,die_area_um2,119802.1104
mlse_top,top-g1,OPEN,core_area_um2,118145.8224
mlse_top,top-g1,OPEN,cell_area_um2,2270.71836
mlse_top,top-g1,OPEN,wire_length_um,432099.046
mlse_top,top-g1,OPEN,power_mw,186.26208804961013
mlse_top,top-g1,OPEN,period_ns,1.054
mlse_top,top-g1,OPEN,setup_slack_ns,0.007669
mlse_top,top-g1,OPEN,hold_slack_ns,0.020319
mlse_top,top-g1,OPEN,timed_endpoints,10480
mlse_top,top-g1,OPEN,exceptions,13
mlse_top,top-g1,OPEN,excepted_endpoints,2080
mlse_top,top-g1,OPEN,max_delays_ns,33.162
