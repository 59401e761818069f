name,figure,value
mctf,bench_block_cycles,17
mctf,bench_lanes,16
mctf,bench_latency_cycles,13
mctf,bench_traffic_from_ns,2803.7
mctf,bench_traffic_to_ns,10897.2
mctf,block_cycles_at_16_lanes,17
mctf,cell_area_um2,7172.3
mctf,core_area_um2,16848.2
mctf,die_area_um2,18024.8
mctf,excepted_endpoints,1508
mctf,exceptions,11
mctf,hold_slack_ns,0.00897
mctf,max_delays_ns,0.941
mctf,period_ns,0.941
mctf,power_mw,87.789
mctf,setup_slack_ns,0.005978
mctf,synth_cells,46212
mctf,timed_endpoints,26115
mctf,wire_length_um,278147
