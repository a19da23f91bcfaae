name,figure,value
ingress_port,bench_conflict_drops,0
ingress_port,bench_cycles,9049
ingress_port,bench_grant_latency_cycles,6
ingress_port,bench_read_permille,1000
ingress_port,bench_write_permille,1576
ingress_port,cell_area_um2,2285.93
ingress_port,core_area_um2,3965.76
ingress_port,die_area_um2,3965.76
ingress_port,excepted_endpoints,42
ingress_port,exceptions,15
ingress_port,hold_slack_ns,0.008234
ingress_port,max_delays_ns,0.94118
ingress_port,period_ns,0.94118
ingress_port,power_mw,16.8152
ingress_port,setup_slack_ns,0.033812
ingress_port,synth_cells,13648
ingress_port,timed_endpoints,15381
ingress_port,wire_length_um,75889.2
