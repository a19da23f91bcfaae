name,figure,value
ingress_port,bench_conflict_drops,0
ingress_port,bench_cycles,7030
ingress_port,bench_grant_latency_cycles,6
ingress_port,bench_read_permille,1000
ingress_port,bench_write_permille,1576
ingress_port,cell_area_um2,2032.6
ingress_port,core_area_um2,3572.1
ingress_port,die_area_um2,3572.1
ingress_port,excepted_endpoints,42
ingress_port,exceptions,15
ingress_port,hold_slack_ns,0.005546
ingress_port,max_delays_ns,0.94118
ingress_port,period_ns,0.94118
ingress_port,power_mw,16.709
ingress_port,setup_slack_ns,0.050161
ingress_port,synth_cells,11912
ingress_port,timed_endpoints,14119
ingress_port,wire_length_um,64686
