# ============================================================================
# mtp_port.toml : sign-off configuration of the partition
# ============================================================================

include  = "signoff/mtp_port.limits.toml"
design   = "designs/mtp_port.json"
patience = 4

[files]
synth = "build/flow_port/results/asap7/mtp_port/base/1_2_yosys.v"
# The routed database after the ECO stage (make port-eco)
odb   = "build/flow_port/results/asap7/mtp_port/eco/6_final.odb"
gds   = "build/flow_port/results/asap7/mtp_port/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mtp_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtp_port_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mtp_port_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# The fabric and MAC budgets are the top's 420 and 380 ps, 30 ps of port
# buffer and wire and the 80 ps gap between the top's and the partition's
# slack on the stream pins. The side edge is registered on
# both sides, and the top's 520 ps cover its clock-to-output and up to
# 480 um of repeated wire.
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name      = ["in_*"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ack_*", "cfg_*", "bist_*", "test_bist", "rst_n"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

# Scan chain ends move only in shift, with 1 ns of the 5 ns period outside.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"
