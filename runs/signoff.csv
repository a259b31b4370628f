name,figure,value
mesh_port-base,bench_all_to_all_grants_after_history,5
mesh_port-base,bench_all_to_all_grants_per_cycle,5
mesh_port-base,bench_cycles,23752
mesh_port-base,bench_escape_stream_rate,1
mesh_port-base,bench_escape_stream_throughput,1
mesh_port-base,bench_head_latency_cycles,7
mesh_port-base,bench_measure_end_ns,28450.5
mesh_port-base,bench_measure_start_ns,2450.5
mesh_port-base,bench_port_throughput,1
mesh_port-base,bench_ring_escape_packets,6
mesh_port-base,bench_single_flit_rate,1
mesh_port-base,bench_uniform_throughput,0.6697
mesh_port-base,cell_area_um2,3933.36
mesh_port-base,core_area_um2,10749.5
mesh_port-base,die_area_um2,11202.1
mesh_port-base,excepted_endpoints,0
mesh_port-base,exceptions,4
mesh_port-base,hold_slack_ns,0.000754
mesh_port-base,period_ns,1.3
mesh_port-base,power_mw,63.8606
mesh_port-base,setup_slack_ns,-0.040752
mesh_port-base,synth_cells,24765
mesh_port-base,timed_endpoints,18776
mesh_port-base,wire_length_um,285963
