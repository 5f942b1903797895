# mtp_top: limits of the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface
[[timing.port]]
name = ["fab_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["mac_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["mgmt_*", "ack_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput, replay latency and MBIST time from the workload bench
[[goal]]
figure = "bench_msg_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_frame_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_acks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_replay_latency_cycles"
max = 12

[[goal]]
figure = "bench_mbist_cycles"
max = 29999

# Strip outline: eight partitions at 53%, channels of at most 12 um, centre and port-buffer bands
[[goal]]
figure = "die_area_um2"
max = 255000
