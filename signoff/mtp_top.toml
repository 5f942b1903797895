# ============================================================================
# mtp_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/mtp_top.limits.toml"
design   = "design.json"
patience = 8

[files]
synth = "build/flow_top/results/asap7/mtp_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/mtp_top/base/6_final.odb"
gds   = "build/flow_top/results/asap7/mtp_top/base/6_final.gds"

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
[[macro]]
name = "mtp_port"
lef  = "build/flow_top/abstract/mtp_port.lef"
gds  = "build/flow_port/results/asap7/mtp_port/base/6_final.gds"
lib  = { slow = "build/flow_top/abstract/mtp_port_SS.lib", typical = "build/flow_top/abstract/mtp_port_TT.lib", fast = "build/flow_top/abstract/mtp_port_FF.lib" }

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
