name,figure,value
rainwater_pb,bench_read_gbps,271.5
rainwater_pb,bench_read_latency_cycles,6
rainwater_pb,bench_window_end_ns,4428.8
rainwater_pb,bench_window_start_ns,656.8
rainwater_pb,bench_write_gbps,271.5
rainwater_pb,cell_area_um2,5953
rainwater_pb,core_area_um2,48258
rainwater_pb,die_area_um2,50203.3
rainwater_pb,excepted_endpoints,20964
rainwater_pb,exceptions,15
rainwater_pb,hold_slack_ns,0.004674
rainwater_pb,max_delays_ns,14.943
rainwater_pb,period_ns,0.943
rainwater_pb,power_mw,88.9776
rainwater_pb,setup_slack_ns,0.111866
rainwater_pb,synth_cells,25193
rainwater_pb,timed_endpoints,55368
rainwater_pb,wire_length_um,711639
rainwater_pb_a1,bench_read_gbps,271.5
rainwater_pb_a1,bench_read_latency_cycles,6
rainwater_pb_a1,bench_window_end_ns,4428.8
rainwater_pb_a1,bench_window_start_ns,656.8
rainwater_pb_a1,bench_write_gbps,271.5
rainwater_pb_a1,cell_area_um2,5953
rainwater_pb_a1,core_area_um2,48258
rainwater_pb_a1,die_area_um2,50203.3
rainwater_pb_a1,excepted_endpoints,20964
rainwater_pb_a1,exceptions,15
rainwater_pb_a1,hold_slack_ns,0.005387
rainwater_pb_a1,max_delays_ns,14.943
rainwater_pb_a1,period_ns,0.943
rainwater_pb_a1,power_mw,88.9787
rainwater_pb_a1,setup_slack_ns,0.111668
rainwater_pb_a1,synth_cells,25193
rainwater_pb_a1,timed_endpoints,55372
rainwater_pb_a1,wire_length_um,711881
rainwater_pb_g12,bench_read_gbps,307.3
rainwater_pb_g12,bench_read_latency_cycles,6
rainwater_pb_g12,bench_window_end_ns,3921.3
rainwater_pb_g12,bench_window_start_ns,589.3
rainwater_pb_g12,bench_write_gbps,307.3
rainwater_pb_g12,cell_area_um2,6064.07
rainwater_pb_g12,core_area_um2,48258
rainwater_pb_g12,die_area_um2,50203.3
rainwater_pb_g12,excepted_endpoints,21000
rainwater_pb_g12,exceptions,15
rainwater_pb_g12,hold_slack_ns,0.018684
rainwater_pb_g12,max_delays_ns,14.833
rainwater_pb_g12,period_ns,0.833
rainwater_pb_g12,power_mw,100.645
rainwater_pb_g12,setup_slack_ns,0.029941
rainwater_pb_g12,synth_cells,25212
rainwater_pb_g12,timed_endpoints,55422
rainwater_pb_g12,wire_length_um,710182
rainwater_pb_m64,bench_read_gbps,271.5
rainwater_pb_m64,bench_read_latency_cycles,6
rainwater_pb_m64,bench_window_end_ns,4428.8
rainwater_pb_m64,bench_window_start_ns,656.8
rainwater_pb_m64,bench_write_gbps,271.5
rainwater_pb_m64,cell_area_um2,5978.88
rainwater_pb_m64,core_area_um2,48258
rainwater_pb_m64,die_area_um2,50203.3
rainwater_pb_m64,excepted_endpoints,20994
rainwater_pb_m64,exceptions,15
rainwater_pb_m64,hold_slack_ns,0.004609
rainwater_pb_m64,max_delays_ns,14.943
rainwater_pb_m64,period_ns,0.943
rainwater_pb_m64,power_mw,152.487
rainwater_pb_m64,setup_slack_ns,0.126626
rainwater_pb_m64,synth_cells,25174
rainwater_pb_m64,timed_endpoints,55653
rainwater_pb_m64,wire_length_um,684089
rainwater_pb_n80,bench_read_gbps,271.5
rainwater_pb_n80,bench_read_latency_cycles,6
rainwater_pb_n80,bench_window_end_ns,4428.8
rainwater_pb_n80,bench_window_start_ns,656.8
rainwater_pb_n80,bench_write_gbps,271.5
rainwater_pb_n80,cell_area_um2,6001.57
rainwater_pb_n80,core_area_um2,38444.8
rainwater_pb_n80,die_area_um2,40160.6
rainwater_pb_n80,excepted_endpoints,21014
rainwater_pb_n80,exceptions,15
rainwater_pb_n80,hold_slack_ns,0.012535
rainwater_pb_n80,max_delays_ns,14.943
rainwater_pb_n80,period_ns,0.943
rainwater_pb_n80,power_mw,88.4759
rainwater_pb_n80,setup_slack_ns,0.136617
rainwater_pb_n80,synth_cells,25193
rainwater_pb_n80,timed_endpoints,55443
rainwater_pb_n80,wire_length_um,691028
rainwater_pb_revb,bench_read_gbps,271.5
rainwater_pb_revb,bench_read_latency_cycles,6
rainwater_pb_revb,bench_window_end_ns,4428.8
rainwater_pb_revb,bench_window_start_ns,656.8
rainwater_pb_revb,bench_write_gbps,271.5
rainwater_pb_revb,cell_area_um2,5954.92
rainwater_pb_revb,core_area_um2,48258
rainwater_pb_revb,die_area_um2,50203.3
rainwater_pb_revb,excepted_endpoints,20966
rainwater_pb_revb,exceptions,15
rainwater_pb_revb,hold_slack_ns,0.004915
rainwater_pb_revb,max_delays_ns,14.943
rainwater_pb_revb,period_ns,0.943
rainwater_pb_revb,power_mw,88.9808
rainwater_pb_revb,setup_slack_ns,0.112111
rainwater_pb_revb,synth_cells,25193
rainwater_pb_revb,timed_endpoints,55375
rainwater_pb_revb,wire_length_um,711831
