name,figure,value
ingress_buffer,bench_conflict_drops,0
ingress_buffer,bench_cycles,9049
ingress_buffer,bench_grant_latency_cycles,6
ingress_buffer,bench_read_permille,1000
ingress_buffer,bench_write_permille,1576
ingress_buffer,cell_area_um2,10181.7
ingress_buffer,core_area_um2,114555
ingress_buffer,die_area_um2,115200
ingress_buffer,excepted_endpoints,320
ingress_buffer,exceptions,24
ingress_buffer,hold_slack_ns,0.005317
ingress_buffer,max_delays_ns,0.94118
ingress_buffer,period_ns,0.94118
ingress_buffer,power_mw,258.332
ingress_buffer,setup_slack_ns,0.043235
ingress_buffer,synth_cells,38668
ingress_buffer,timed_endpoints,69668
ingress_buffer,wire_length_um,1.79048e+06
ingress_port,bench_conflict_drops,0
ingress_port,bench_cycles,9049
ingress_port,bench_grant_latency_cycles,6
ingress_port,bench_read_permille,1000
ingress_port,bench_write_permille,1576
ingress_port,cell_area_um2,2285.41
ingress_port,core_area_um2,3922.02
ingress_port,die_area_um2,3922.02
ingress_port,excepted_endpoints,42
ingress_port,exceptions,17
ingress_port,hold_slack_ns,0.008789
ingress_port,max_delays_ns,0.94118
ingress_port,period_ns,0.94118
ingress_port,power_mw,16.8744
ingress_port,setup_slack_ns,0.041476
ingress_port,synth_cells,13428
ingress_port,timed_endpoints,23083
ingress_port,wire_length_um,75527.3
