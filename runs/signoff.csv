name,figure,value
fme,bench_block_cycles,4415.9
fme,bench_cost_latency_cycles,21
fme,cell_area_um2,9335.81
fme,core_area_um2,19225.4
fme,die_area_um2,20477.4
fme,excepted_endpoints,578
fme,exceptions,19
fme,hold_slack_ns,0.00751
fme,max_delays_ns,5.889
fme,period_ns,0.889
fme,power_mw,51.2776
fme,setup_slack_ns,0.003498
fme,synth_cells,66543
fme,timed_endpoints,34398
fme,wire_length_um,317638
