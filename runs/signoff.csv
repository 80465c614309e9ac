name,figure,value
csirx,bench_engine_gbps,142.59
csirx,bench_engine_latency_cycles,9
csirx,bench_engine_raw8_gbps,142.76
csirx,bench_grant_latency_cycles,5
csirx,cell_area_um2,13354.3
csirx,core_area_um2,37359.6
csirx,die_area_um2,38250
csirx,excepted_endpoints,7114
csirx,exceptions,34
csirx,hold_slack_ns,-0.005797
csirx,max_delays_ns,9.089
csirx,period_ns,0.889
csirx,power_mw,170.976
csirx,setup_slack_ns,-0.018172
csirx,synth_cells,78358
csirx,timed_endpoints,68595
csirx,wire_length_um,520270
