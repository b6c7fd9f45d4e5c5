name,figure,value
fme,bench_block_cycles,4415.9
fme,bench_cost_latency_cycles,21
fme,cell_area_um2,9320.32
fme,core_area_um2,19208.7
fme,die_area_um2,20457.9
fme,excepted_endpoints,576
fme,exceptions,19
fme,hold_slack_ns,0.009158
fme,max_delays_ns,5.889
fme,period_ns,0.889
fme,power_mw,51.3167
fme,setup_slack_ns,0.005424
fme,synth_cells,66543
fme,timed_endpoints,34396
fme,wire_length_um,318278
