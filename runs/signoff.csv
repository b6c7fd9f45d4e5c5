name,figure,value
fme,bench_block_cycles,4415.9
fme,bench_cost_latency_cycles,21
fme,cell_area_um2,8606.28
fme,core_area_um2,17198.2
fme,die_area_um2,18383.5
fme,excepted_endpoints,504
fme,exceptions,19
fme,hold_slack_ns,0.008804
fme,max_delays_ns,5.889
fme,period_ns,0.889
fme,power_mw,40.8899
fme,setup_slack_ns,0.006809
fme,synth_cells,54024
fme,timed_endpoints,34438
fme,wire_length_um,282088
fme_1p1p1,bench_block_cycles,4415.9
fme_1p1p1,bench_cost_latency_cycles,21
fme_1p1p1,cell_area_um2,8606.46
fme_1p1p1,core_area_um2,17198.2
fme_1p1p1,die_area_um2,18383.5
fme_1p1p1,excepted_endpoints,498
fme_1p1p1,exceptions,19
fme_1p1p1,hold_slack_ns,0.008781
fme_1p1p1,max_delays_ns,5.889
fme_1p1p1,period_ns,0.889
fme_1p1p1,power_mw,40.8898
fme_1p1p1,setup_slack_ns,0.00662
fme_1p1p1,synth_cells,54280
fme_1p1p1,timed_endpoints,34438
fme_1p1p1,wire_length_um,282067
fme_1p1p2,bench_block_cycles,4415.9
fme_1p1p2,bench_cost_latency_cycles,21
fme_1p1p2,cell_area_um2,8607.23
fme_1p1p2,core_area_um2,17198.2
fme_1p1p2,die_area_um2,18383.5
fme_1p1p2,excepted_endpoints,502
fme_1p1p2,exceptions,19
fme_1p1p2,hold_slack_ns,0.008781
fme_1p1p2,max_delays_ns,5.889
fme_1p1p2,period_ns,0.889
fme_1p1p2,power_mw,40.7867
fme_1p1p2,setup_slack_ns,0.006621
fme_1p1p2,synth_cells,53747
fme_1p1p2,timed_endpoints,34442
fme_1p1p2,wire_length_um,282100
