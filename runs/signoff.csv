name,figure,value
rbp_port,bench_cycles,5955
rbp_port,bench_egress_latency_cycles,4
rbp_port,bench_egress_mpps,531.3
rbp_port,bench_ingress_latency_cycles,8
rbp_port,bench_ingress_mpps,531.3
rbp_port,bench_workload_end_ns,5609.1
rbp_port,bench_workload_start_ns,4848
rbp_port,cell_area_um2,4973.53
rbp_port,core_area_um2,14458
rbp_port,die_area_um2,14524
rbp_port,excepted_endpoints,0
rbp_port,exceptions,6
rbp_port,hold_slack_ns,0.016984
rbp_port,period_ns,0.941
rbp_port,power_mw,32.2435
rbp_port,setup_slack_ns,0.071721
rbp_port,synth_cells,25577
rbp_port,timed_endpoints,40182
rbp_port,wire_length_um,291602
rbp_top,bench_cycles,5955
rbp_top,bench_egress_latency_cycles,4
rbp_top,bench_egress_mpps,531.3
rbp_top,bench_ingress_latency_cycles,8
rbp_top,bench_ingress_mpps,531.3
rbp_top,bench_workload_end_ns,5609.1
rbp_top,bench_workload_start_ns,4848
rbp_top,cell_area_um2,3682.15
rbp_top,core_area_um2,144693
rbp_top,die_area_um2,145334
rbp_top,excepted_endpoints,190
rbp_top,exceptions,17
rbp_top,hold_slack_ns,0.021812
rbp_top,max_delays_ns,10.941
rbp_top,period_ns,0.941
rbp_top,power_mw,269.604
rbp_top,setup_slack_ns,0.069223
rbp_top,synth_cells,13201
rbp_top,timed_endpoints,54896
rbp_top,wire_length_um,294547
