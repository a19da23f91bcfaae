name,figure,value
ingress_buffer,bench_conflict_drops,0
ingress_buffer,bench_cycles,9049
ingress_buffer,bench_grant_latency_cycles,6
ingress_buffer,bench_read_permille,1000
ingress_buffer,bench_write_permille,1576
ingress_buffer,cell_area_um2,10670.6
ingress_buffer,core_area_um2,114555
ingress_buffer,die_area_um2,115200
ingress_buffer,excepted_endpoints,320
ingress_buffer,exceptions,24
ingress_buffer,hold_slack_ns,0.001692
ingress_buffer,max_delays_ns,0.94118
ingress_buffer,period_ns,0.94118
ingress_buffer,power_mw,258.803
ingress_buffer,setup_slack_ns,0.063557
ingress_buffer,synth_cells,38668
ingress_buffer,timed_endpoints,69668
ingress_buffer,wire_length_um,1.7697e+06
ingress_port,bench_conflict_drops,0
ingress_port,bench_cycles,9049
ingress_port,bench_grant_latency_cycles,6
ingress_port,bench_read_permille,1000
ingress_port,bench_write_permille,1576
ingress_port,cell_area_um2,2298.77
ingress_port,core_area_um2,3951.18
ingress_port,die_area_um2,3951.18
ingress_port,excepted_endpoints,42
ingress_port,exceptions,17
ingress_port,hold_slack_ns,0.007788
ingress_port,max_delays_ns,0.94118
ingress_port,period_ns,0.94118
ingress_port,power_mw,16.8839
ingress_port,setup_slack_ns,0.037877
ingress_port,synth_cells,13573
ingress_port,timed_endpoints,23083
ingress_port,wire_length_um,75856.7
