name,figure,value
csirx,bench_engine_gbps,142.59
csirx,bench_engine_latency_cycles,8
csirx,bench_engine_raw8_gbps,143.16
csirx,bench_grant_latency_cycles,5
csirx,cell_area_um2,13865.9
csirx,core_area_um2,37167.9
csirx,die_area_um2,38055.9
csirx,excepted_endpoints,7146
csirx,exceptions,34
csirx,hold_slack_ns,0.006239
csirx,max_delays_ns,9.089
csirx,period_ns,0.889
csirx,power_mw,172.641
csirx,setup_slack_ns,0.009736
csirx,synth_cells,81669
csirx,timed_endpoints,70201
csirx,wire_length_um,636002
