name,figure,value
rbp_port,bench_cycles,5913
rbp_port,bench_egress_latency_cycles,4
rbp_port,bench_egress_mpps,531.3
rbp_port,bench_ingress_latency_cycles,8
rbp_port,bench_ingress_mpps,531.3
rbp_port,bench_workload_end_ns,5569.6
rbp_port,bench_workload_start_ns,4808.4
rbp_port,cell_area_um2,4806.44
rbp_port,core_area_um2,15637.2
rbp_port,die_area_um2,15705.8
rbp_port,excepted_endpoints,0
rbp_port,exceptions,7
rbp_port,hold_slack_ns,0.007109
rbp_port,period_ns,0.941
rbp_port,power_mw,31.9669
rbp_port,setup_slack_ns,0.056793
rbp_port,synth_cells,25970
rbp_port,timed_endpoints,40062
rbp_port,wire_length_um,313831
