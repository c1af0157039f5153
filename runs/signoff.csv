name,figure,value
rainwater_pb,bench_read_gbps,271.5
rainwater_pb,bench_read_latency_cycles,6
rainwater_pb,bench_window_end_ns,4428.8
rainwater_pb,bench_window_start_ns,656.8
rainwater_pb,bench_write_gbps,271.5
rainwater_pb,cell_area_um2,6769.39
rainwater_pb,core_area_um2,48258
rainwater_pb,die_area_um2,50203.3
rainwater_pb,excepted_endpoints,20820
rainwater_pb,exceptions,15
rainwater_pb,hold_slack_ns,0.001283
rainwater_pb,max_delays_ns,14.943
rainwater_pb,period_ns,0.943
rainwater_pb,power_mw,124.409
rainwater_pb,setup_slack_ns,0.13521
rainwater_pb,synth_cells,28482
rainwater_pb,timed_endpoints,55138
rainwater_pb,wire_length_um,749781
