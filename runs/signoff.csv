name,figure,value
csirx,bench_engine_gbps,141.04
csirx,bench_engine_latency_cycles,8
csirx,bench_engine_raw8_gbps,141.17
csirx,bench_grant_latency_cycles,5
csirx,cell_area_um2,13608.3
csirx,core_area_um2,37167.9
csirx,die_area_um2,38055.9
csirx,excepted_endpoints,7146
csirx,exceptions,34
csirx,hold_slack_ns,0.005446
csirx,max_delays_ns,9.089
csirx,period_ns,0.889
csirx,power_mw,174.872
csirx,setup_slack_ns,0.00617
csirx,synth_cells,80160
csirx,timed_endpoints,68893
csirx,wire_length_um,623342
