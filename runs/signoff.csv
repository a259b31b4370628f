name,figure,value
carnac_rtr-base,bench_all_to_all_grants_after_history,5
carnac_rtr-base,bench_all_to_all_grants_per_cycle,5
carnac_rtr-base,bench_cycles,23783
carnac_rtr-base,bench_escape_stream_rate,1
carnac_rtr-base,bench_escape_stream_throughput,1
carnac_rtr-base,bench_head_latency_cycles,7
carnac_rtr-base,bench_measure_end_ns,28490.8
carnac_rtr-base,bench_measure_start_ns,2490.8
carnac_rtr-base,bench_pointer_lock_below_five,0
carnac_rtr-base,bench_pointer_lock_lowest,5
carnac_rtr-base,bench_port_throughput,1
carnac_rtr-base,bench_ring_escape_packets,6
carnac_rtr-base,bench_single_flit_rate,1
carnac_rtr-base,bench_uniform_throughput,0.6766
carnac_rtr-base,cell_area_um2,8206.22
carnac_rtr-base,core_area_um2,201125
carnac_rtr-base,die_area_um2,202095
carnac_rtr-base,excepted_endpoints,170
carnac_rtr-base,exceptions,14
carnac_rtr-base,hold_slack_ns,0.0019
carnac_rtr-base,max_delays_ns,11.3
carnac_rtr-base,period_ns,1.3
carnac_rtr-base,power_mw,344.006
carnac_rtr-base,setup_slack_ns,0.005993
carnac_rtr-base,synth_cells,39943
carnac_rtr-base,timed_endpoints,45120
carnac_rtr-base,wire_length_um,1.5272e+06
carnac_rtr-eco,bench_all_to_all_grants_after_history,5
carnac_rtr-eco,bench_all_to_all_grants_per_cycle,5
carnac_rtr-eco,bench_cycles,23783
carnac_rtr-eco,bench_escape_stream_rate,1
carnac_rtr-eco,bench_escape_stream_throughput,1
carnac_rtr-eco,bench_head_latency_cycles,7
carnac_rtr-eco,bench_measure_end_ns,28490.8
carnac_rtr-eco,bench_measure_start_ns,2490.8
carnac_rtr-eco,bench_pointer_lock_below_five,0
carnac_rtr-eco,bench_pointer_lock_lowest,5
carnac_rtr-eco,bench_port_throughput,1
carnac_rtr-eco,bench_ring_escape_packets,6
carnac_rtr-eco,bench_single_flit_rate,1
carnac_rtr-eco,bench_uniform_throughput,0.6766
carnac_rtr-eco,cell_area_um2,8344.62
carnac_rtr-eco,core_area_um2,201125
carnac_rtr-eco,die_area_um2,202095
carnac_rtr-eco,excepted_endpoints,170
carnac_rtr-eco,exceptions,14
carnac_rtr-eco,hold_slack_ns,0.00582
carnac_rtr-eco,max_delays_ns,11.25
carnac_rtr-eco,period_ns,1.25
carnac_rtr-eco,power_mw,354.102
carnac_rtr-eco,setup_slack_ns,0.005973
carnac_rtr-eco,synth_cells,39943
carnac_rtr-eco,timed_endpoints,45120
carnac_rtr-eco,wire_length_um,1.5264e+06
mesh_port-base,bench_all_to_all_grants_after_history,5
mesh_port-base,bench_all_to_all_grants_per_cycle,5
mesh_port-base,bench_cycles,23783
mesh_port-base,bench_escape_stream_rate,1
mesh_port-base,bench_escape_stream_throughput,1
mesh_port-base,bench_head_latency_cycles,7
mesh_port-base,bench_measure_end_ns,28490.8
mesh_port-base,bench_measure_start_ns,2490.8
mesh_port-base,bench_port_throughput,1
mesh_port-base,bench_ring_escape_packets,6
mesh_port-base,bench_single_flit_rate,1
mesh_port-base,bench_uniform_throughput,0.6766
mesh_port-base,cell_area_um2,4164.98
mesh_port-base,core_area_um2,12494.8
mesh_port-base,die_area_um2,12982.3
mesh_port-base,excepted_endpoints,0
mesh_port-base,exceptions,4
mesh_port-base,hold_slack_ns,0.006756
mesh_port-base,period_ns,1.3
mesh_port-base,power_mw,63.8473
mesh_port-base,setup_slack_ns,0.001132
mesh_port-base,synth_cells,25527
mesh_port-base,timed_endpoints,18784
mesh_port-base,wire_length_um,308354
mesh_port-eco,bench_all_to_all_grants_after_history,5
mesh_port-eco,bench_all_to_all_grants_per_cycle,5
mesh_port-eco,bench_cycles,23783
mesh_port-eco,bench_escape_stream_rate,1
mesh_port-eco,bench_escape_stream_throughput,1
mesh_port-eco,bench_head_latency_cycles,7
mesh_port-eco,bench_measure_end_ns,28490.8
mesh_port-eco,bench_measure_start_ns,2490.8
mesh_port-eco,bench_port_throughput,1
mesh_port-eco,bench_ring_escape_packets,6
mesh_port-eco,bench_single_flit_rate,1
mesh_port-eco,bench_uniform_throughput,0.6766
mesh_port-eco,cell_area_um2,4165.04
mesh_port-eco,core_area_um2,12494.8
mesh_port-eco,die_area_um2,12982.3
mesh_port-eco,excepted_endpoints,0
mesh_port-eco,exceptions,4
mesh_port-eco,hold_slack_ns,0.006794
mesh_port-eco,period_ns,1.25
mesh_port-eco,power_mw,65.6188
mesh_port-eco,setup_slack_ns,0.000587
mesh_port-eco,synth_cells,25527
mesh_port-eco,timed_endpoints,18784
mesh_port-eco,wire_length_um,308343
