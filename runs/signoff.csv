name,figure,value
mtp_port,bench_acks_per_kcycle,1000
mtp_port,bench_frame_words_per_kcycle,1000
mtp_port,bench_mbist_cycles,10516
mtp_port,bench_msg_words_per_kcycle,1000
mtp_port,bench_replay_latency_cycles,11
mtp_port,bench_stall_words_past_storage,0
mtp_port,cell_area_um2,9687.55
mtp_port,core_area_um2,28719.9
mtp_port,die_area_um2,28833.4
mtp_port,excepted_endpoints,0
mtp_port,exceptions,9
mtp_port,hold_slack_ns,0.003811
mtp_port,period_ns,0.941
mtp_port,power_mw,112.296
mtp_port,setup_slack_ns,0.027724
mtp_port,synth_cells,65392
mtp_port,timed_endpoints,68454
mtp_port,wire_length_um,472315
mtp_top,bench_acks_per_kcycle,1000
mtp_top,bench_frame_words_per_kcycle,1000
mtp_top,bench_mbist_cycles,10516
mtp_top,bench_msg_words_per_kcycle,1000
mtp_top,bench_replay_latency_cycles,11
mtp_top,bench_stall_words_past_storage,0
mtp_top,cell_area_um2,4460.81
mtp_top,core_area_um2,252378
mtp_top,die_area_um2,253200
mtp_top,excepted_endpoints,550
mtp_top,exceptions,19
mtp_top,hold_slack_ns,-0.009122
mtp_top,max_delays_ns,0.941
mtp_top,period_ns,0.941
mtp_top,setup_slack_ns,0.006477
mtp_top,synth_cells,18115
mtp_top,timed_endpoints,36224
mtp_top,wire_length_um,551919
