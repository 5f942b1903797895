name,figure,value
mtp_port,bench_acks_per_kcycle,1000
mtp_port,bench_frame_words_per_kcycle,1000
mtp_port,bench_mbist_cycles,10516
mtp_port,bench_msg_words_per_kcycle,1000
mtp_port,bench_replay_latency_cycles,10
mtp_port,cell_area_um2,9408.94
mtp_port,core_area_um2,31403
mtp_port,die_area_um2,31539.5
mtp_port,excepted_endpoints,0
mtp_port,exceptions,9
mtp_port,hold_slack_ns,0.00116
mtp_port,period_ns,0.941
mtp_port,power_mw,110.214
mtp_port,setup_slack_ns,-0.010807
mtp_port,synth_cells,61556
mtp_port,timed_endpoints,64908
mtp_port,wire_length_um,510908
