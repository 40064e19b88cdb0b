name,figure,value
tcu,bench_drain_bytes_per_cycle,32
tcu,bench_load_latency_cycles,5
tcu,cell_area_um2,7472.75
tcu,core_area_um2,19110.3
tcu,die_area_um2,19712.2
tcu,excepted_endpoints,456
tcu,exceptions,14
tcu,hold_slack_ns,0.005235
tcu,max_delays_ns,11.25
tcu,period_ns,1.25
tcu,power_mw,69.5069
tcu,setup_slack_ns,0.031206
tcu,synth_cells,40990
tcu,timed_endpoints,31967
tcu,wire_length_um,558852
