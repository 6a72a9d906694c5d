name,figure,value
slvsec_tx,bench_drain_cycles,534
slvsec_tx,bench_invert_cycles,16
slvsec_tx,bench_latency_cycles,9
slvsec_tx,bench_restart_cycles,3
slvsec_tx,bench_stop_ack_cycles,542
slvsec_tx,bench_stop_ack_idle_cycles,3
slvsec_tx,bench_stop_drain_cycles,534
slvsec_tx,cell_area_um2,475289
slvsec_tx,core_area_um2,2.70237e+06
slvsec_tx,die_area_um2,2.77422e+06
slvsec_tx,excepted_endpoints,475
slvsec_tx,exceptions,76
slvsec_tx,hold_slack_ns,0.105239
slvsec_tx,max_delays_ns,78.1957
slvsec_tx,period_ns,8.6957
slvsec_tx,power_mw,35.4525
slvsec_tx,setup_slack_ns,1.52761
slvsec_tx,synth_cells,19779
slvsec_tx,timed_endpoints,17262
slvsec_tx,wire_length_um,1.67348e+06
slvsec_tx-140,bench_drain_cycles,534
slvsec_tx-140,bench_invert_cycles,18
slvsec_tx-140,bench_latency_cycles,9
slvsec_tx-140,bench_restart_cycles,3
slvsec_tx-140,bench_stop_ack_cycles,543
slvsec_tx-140,bench_stop_ack_idle_cycles,3
slvsec_tx-140,bench_stop_drain_cycles,534
slvsec_tx-140,cell_area_um2,475289
slvsec_tx-140,core_area_um2,2.70237e+06
slvsec_tx-140,die_area_um2,2.77422e+06
slvsec_tx-140,excepted_endpoints,475
slvsec_tx-140,exceptions,76
slvsec_tx-140,hold_slack_ns,0.105239
slvsec_tx-140,max_delays_ns,76.6428
slvsec_tx-140,period_ns,7.1428
slvsec_tx-140,power_mw,37.2539
slvsec_tx-140,setup_slack_ns,0.020713
slvsec_tx-140,synth_cells,19779
slvsec_tx-140,timed_endpoints,17262
slvsec_tx-140,wire_length_um,1.67348e+06
slvsec_tx-1k,bench_drain_cycles,534
slvsec_tx-1k,bench_invert_cycles,16
slvsec_tx-1k,bench_latency_cycles,9
slvsec_tx-1k,bench_restart_cycles,3
slvsec_tx-1k,bench_stop_ack_cycles,542
slvsec_tx-1k,bench_stop_ack_idle_cycles,3
slvsec_tx-1k,bench_stop_drain_cycles,534
slvsec_tx-1k,cell_area_um2,483189
slvsec_tx-1k,core_area_um2,2.48889e+06
slvsec_tx-1k,die_area_um2,2.55787e+06
slvsec_tx-1k,excepted_endpoints,437
slvsec_tx-1k,exceptions,60
slvsec_tx-1k,hold_slack_ns,0.110484
slvsec_tx-1k,max_delays_ns,78.1957
slvsec_tx-1k,period_ns,8.6957
slvsec_tx-1k,power_mw,51.0825
slvsec_tx-1k,setup_slack_ns,0.478282
slvsec_tx-1k,synth_cells,23008
slvsec_tx-1k,timed_endpoints,16310
slvsec_tx-1k,wire_length_um,1.64848e+06
slvsec_tx-lane_invert,bench_drain_cycles,534
slvsec_tx-lane_invert,bench_invert_cycles,16
slvsec_tx-lane_invert,bench_latency_cycles,9
slvsec_tx-lane_invert,bench_restart_cycles,3
slvsec_tx-lane_invert,cell_area_um2,482090
slvsec_tx-lane_invert,core_area_um2,2.70237e+06
slvsec_tx-lane_invert,die_area_um2,2.77422e+06
slvsec_tx-lane_invert,excepted_endpoints,467
slvsec_tx-lane_invert,exceptions,58
slvsec_tx-lane_invert,hold_slack_ns,0.081919
slvsec_tx-lane_invert,max_delays_ns,74.6957
slvsec_tx-lane_invert,period_ns,8.6957
slvsec_tx-lane_invert,power_mw,39.8869
slvsec_tx-lane_invert,setup_slack_ns,1.2972
slvsec_tx-lane_invert,synth_cells,23226
slvsec_tx-lane_invert,timed_endpoints,16892
slvsec_tx-lane_invert,wire_length_um,1.74955e+06
slvsec_tx-metal,bench_drain_cycles,534
slvsec_tx-metal,bench_invert_cycles,16
slvsec_tx-metal,bench_latency_cycles,9
slvsec_tx-metal,bench_restart_cycles,3
slvsec_tx-metal,bench_stop_ack_cycles,542
slvsec_tx-metal,bench_stop_ack_idle_cycles,3
slvsec_tx-metal,bench_stop_drain_cycles,534
slvsec_tx-metal,cell_area_um2,471693
slvsec_tx-metal,core_area_um2,2.70237e+06
slvsec_tx-metal,die_area_um2,2.77422e+06
slvsec_tx-metal,excepted_endpoints,441
slvsec_tx-metal,exceptions,62
slvsec_tx-metal,hold_slack_ns,0.097541
slvsec_tx-metal,max_delays_ns,78.1957
slvsec_tx-metal,period_ns,8.6957
slvsec_tx-metal,power_mw,35.1927
slvsec_tx-metal,setup_slack_ns,1.54641
slvsec_tx-metal,synth_cells,19635
slvsec_tx-metal,timed_endpoints,17139
slvsec_tx-metal,wire_length_um,1.67716e+06
slvsec_tx-metal-140,bench_drain_cycles,534
slvsec_tx-metal-140,bench_invert_cycles,18
slvsec_tx-metal-140,bench_latency_cycles,9
slvsec_tx-metal-140,bench_restart_cycles,3
slvsec_tx-metal-140,bench_stop_ack_cycles,543
slvsec_tx-metal-140,bench_stop_ack_idle_cycles,3
slvsec_tx-metal-140,bench_stop_drain_cycles,534
slvsec_tx-metal-140,cell_area_um2,471693
slvsec_tx-metal-140,core_area_um2,2.70237e+06
slvsec_tx-metal-140,die_area_um2,2.77422e+06
slvsec_tx-metal-140,excepted_endpoints,441
slvsec_tx-metal-140,exceptions,62
slvsec_tx-metal-140,hold_slack_ns,0.097541
slvsec_tx-metal-140,max_delays_ns,76.6428
slvsec_tx-metal-140,period_ns,7.1428
slvsec_tx-metal-140,power_mw,36.9218
slvsec_tx-metal-140,setup_slack_ns,0.039512
slvsec_tx-metal-140,synth_cells,19635
slvsec_tx-metal-140,timed_endpoints,17139
slvsec_tx-metal-140,wire_length_um,1.67716e+06
