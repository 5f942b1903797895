# ============================================================================
# mtp_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/mtp_top.limits.toml"
design   = "design.json"
patience = 8

# Views of the partition. CI points them at the views of the partition after
# global placement (-D port_views=build/flow_top/interface).
[vars]
port_views = "build/flow_top/abstract"

[files]
synth = "build/flow_top/results/asap7/mtp_top/base/1_2_yosys.v"
# The routed database after the ECO stage (make top-eco)
odb   = "build/flow_top/results/asap7/mtp_top/eco/6_final.odb"
gds   = "build/flow_top/results/asap7/mtp_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mtp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtp_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mtp_top_mbist.sdc"]

# Scan chain ends move only in shift, with 1 ns of the 5 ns period outside.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Partition and memories
# ----------------------------------------------------------------------------
# The partition's verdict is read from its own run, which make signoff
# writes to build/signoff/mtp_port.
[[macro]]
name   = "mtp_port"
lef    = "$port_views/mtp_port.lef"
gds    = "build/flow_port/results/asap7/mtp_port/eco/6_final.gds"
lib    = { slow = "$port_views/mtp_port_SS.lib", typical = "$port_views/mtp_port_TT.lib", fast = "$port_views/mtp_port_FF.lib" }
report = "build/signoff/mtp_port/report.json"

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
# Constant and unread ports
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["mgmt_out_data[58]", "mgmt_out_data[59]", "mgmt_out_data[60]", "mgmt_out_data[61]", "mgmt_out_data[62]", "mgmt_out_data[63]"]
reason = "the answer status is 0x00, 0x01 or 0x02, so its bits 7 to 2 (mgmt_out_data[63:58]) are always zero"

[[allow]]
what   = "unread_input"
names  = [
  "ack_data[5]", "ack_data[6]", "ack_data[7]", "ack_data[14]", "ack_data[15]", "ack_data[32]",
  "ack_data[33]", "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]",
  "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]",
  "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]",
  "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]",
  "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]",
  "ack_data[63]", "ack_data[69]", "ack_data[70]", "ack_data[71]", "ack_data[78]", "ack_data[79]",
  "ack_data[96]", "ack_data[97]", "ack_data[98]", "ack_data[99]", "ack_data[100]", "ack_data[101]",
  "ack_data[102]", "ack_data[103]", "ack_data[104]", "ack_data[105]", "ack_data[106]", "ack_data[107]",
  "ack_data[108]", "ack_data[109]", "ack_data[110]", "ack_data[111]", "ack_data[112]", "ack_data[113]",
  "ack_data[114]", "ack_data[115]", "ack_data[116]", "ack_data[117]", "ack_data[118]", "ack_data[119]",
  "ack_data[120]", "ack_data[121]", "ack_data[122]", "ack_data[123]", "ack_data[124]", "ack_data[125]",
  "ack_data[126]", "ack_data[127]",
]
reason = "bits 7:5, 15:14 and 63:32 of each 64-bit acknowledge record are ignored by the interface"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan_in is held by the tester outside shift mode, so the SDC leaves it untimed there and it reaches the partitions' chain inputs unchanged"

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "rst_n is asynchronous at the port and enters only the two-flop synchronizer of mtp_reset_sync"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
