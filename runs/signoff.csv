name,figure,value
rainwater_pb,bench_read_gbps,271.5
rainwater_pb,bench_read_latency_cycles,6
rainwater_pb,bench_window_end_ns,4428.8
rainwater_pb,bench_window_start_ns,656.8
rainwater_pb,bench_write_gbps,271.5
rainwater_pb,cell_area_um2,5998.9
rainwater_pb,core_area_um2,48258
rainwater_pb,die_area_um2,50203.3
rainwater_pb,excepted_endpoints,21000
rainwater_pb,exceptions,15
rainwater_pb,hold_slack_ns,0.008836
rainwater_pb,max_delays_ns,14.943
rainwater_pb,period_ns,0.943
rainwater_pb,power_mw,88.981
rainwater_pb,setup_slack_ns,0.120757
rainwater_pb,synth_cells,25193
rainwater_pb,timed_endpoints,55422
rainwater_pb,wire_length_um,712188
rainwater_pb_a1,bench_read_gbps,271.5
rainwater_pb_a1,bench_read_latency_cycles,6
rainwater_pb_a1,bench_window_end_ns,4428.8
rainwater_pb_a1,bench_window_start_ns,656.8
rainwater_pb_a1,bench_write_gbps,271.5
rainwater_pb_a1,cell_area_um2,5998.9
rainwater_pb_a1,core_area_um2,48258
rainwater_pb_a1,die_area_um2,50203.3
rainwater_pb_a1,excepted_endpoints,21000
rainwater_pb_a1,exceptions,15
rainwater_pb_a1,hold_slack_ns,0.008836
rainwater_pb_a1,max_delays_ns,14.943
rainwater_pb_a1,period_ns,0.943
rainwater_pb_a1,power_mw,88.9819
rainwater_pb_a1,setup_slack_ns,0.120195
rainwater_pb_a1,synth_cells,25193
rainwater_pb_a1,timed_endpoints,55426
rainwater_pb_a1,wire_length_um,712415
rainwater_pb_g12,bench_read_gbps,307.3
rainwater_pb_g12,bench_read_latency_cycles,6
rainwater_pb_g12,bench_window_end_ns,3921.3
rainwater_pb_g12,bench_window_start_ns,589.3
rainwater_pb_g12,bench_write_gbps,307.3
rainwater_pb_g12,cell_area_um2,6031.12
rainwater_pb_g12,core_area_um2,48258
rainwater_pb_g12,die_area_um2,50203.3
rainwater_pb_g12,excepted_endpoints,21000
rainwater_pb_g12,exceptions,15
rainwater_pb_g12,hold_slack_ns,0.00882
rainwater_pb_g12,max_delays_ns,14.833
rainwater_pb_g12,period_ns,0.833
rainwater_pb_g12,power_mw,99.8462
rainwater_pb_g12,setup_slack_ns,0.106746
rainwater_pb_g12,synth_cells,25212
rainwater_pb_g12,timed_endpoints,55422
rainwater_pb_g12,wire_length_um,707179
rainwater_pb_m64,bench_read_gbps,271.5
rainwater_pb_m64,bench_read_latency_cycles,6
rainwater_pb_m64,bench_window_end_ns,4428.8
rainwater_pb_m64,bench_window_start_ns,656.8
rainwater_pb_m64,bench_write_gbps,271.5
rainwater_pb_m64,cell_area_um2,5910.76
rainwater_pb_m64,core_area_um2,48258
rainwater_pb_m64,die_area_um2,50203.3
rainwater_pb_m64,excepted_endpoints,21010
rainwater_pb_m64,exceptions,15
rainwater_pb_m64,hold_slack_ns,0.012584
rainwater_pb_m64,max_delays_ns,14.943
rainwater_pb_m64,period_ns,0.943
rainwater_pb_m64,power_mw,151.391
rainwater_pb_m64,setup_slack_ns,0.110353
rainwater_pb_m64,synth_cells,25174
rainwater_pb_m64,timed_endpoints,55677
rainwater_pb_m64,wire_length_um,683004
rainwater_pb_n80,bench_read_gbps,271.5
rainwater_pb_n80,bench_read_latency_cycles,6
rainwater_pb_n80,bench_window_end_ns,4428.8
rainwater_pb_n80,bench_window_start_ns,656.8
rainwater_pb_n80,bench_write_gbps,271.5
rainwater_pb_n80,cell_area_um2,6029.15
rainwater_pb_n80,core_area_um2,38444.8
rainwater_pb_n80,die_area_um2,40160.6
rainwater_pb_n80,excepted_endpoints,21008
rainwater_pb_n80,exceptions,15
rainwater_pb_n80,hold_slack_ns,0.013852
rainwater_pb_n80,max_delays_ns,14.943
rainwater_pb_n80,period_ns,0.943
rainwater_pb_n80,power_mw,88.1383
rainwater_pb_n80,setup_slack_ns,0.128168
rainwater_pb_n80,synth_cells,25193
rainwater_pb_n80,timed_endpoints,55434
rainwater_pb_n80,wire_length_um,692402
rainwater_pb_revb,bench_read_gbps,271.5
rainwater_pb_revb,bench_read_latency_cycles,6
rainwater_pb_revb,bench_window_end_ns,4428.8
rainwater_pb_revb,bench_window_start_ns,656.8
rainwater_pb_revb,bench_write_gbps,271.5
rainwater_pb_revb,cell_area_um2,6000.82
rainwater_pb_revb,core_area_um2,48258
rainwater_pb_revb,die_area_um2,50203.3
rainwater_pb_revb,excepted_endpoints,21002
rainwater_pb_revb,exceptions,15
rainwater_pb_revb,hold_slack_ns,0.008865
rainwater_pb_revb,max_delays_ns,14.943
rainwater_pb_revb,period_ns,0.943
rainwater_pb_revb,power_mw,88.9833
rainwater_pb_revb,setup_slack_ns,0.120685
rainwater_pb_revb,synth_cells,25193
rainwater_pb_revb,timed_endpoints,55429
rainwater_pb_revb,wire_length_um,712380
