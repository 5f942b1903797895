# ============================================================================
# mtp_port_common.sdc : derates, drives and port budgets of mtp_port
# ============================================================================

# Sourced by every mode file of the partition after its clock and case
# analysis. The mode file sets sdc_mode to func, shift, mbist or flow.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way.
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drives and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Stream budgets are the top's port delay, 30 ps of port buffer and wire,
# and the 80 ps by which the top's slack on these pins fell short of the
# partition's own, because the partition's analysis gives the shared clock
# path no credit.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fabric stream, north edge
set fabric_inputs  [get_ports {in_valid in_sop in_data[*]}]
set fabric_outputs [get_ports in_ready]
set_input_delay  {*}$outside -max 530 $fabric_inputs
set_input_delay  {*}$outside -min 0   $fabric_inputs
set_output_delay {*}$outside -max 530 $fabric_outputs
set_output_delay {*}$outside -min 0   $fabric_outputs

# MAC stream, south edge
set mac_inputs  [get_ports out_ready]
set mac_outputs [get_ports {out_valid out_sof out_eof out_half out_data[*]}]
set_input_delay  {*}$outside -max 490 $mac_inputs
set_input_delay  {*}$outside -min 0   $mac_inputs
set_output_delay {*}$outside -max 490 $mac_outputs
set_output_delay {*}$outside -min 0   $mac_outputs

# Side edge toward the top, registered on both sides
set side_inputs  [get_ports {ack_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*] bist_op[*] bist_addr[*] bist_bg[*] bist_invert bist_clear test_bist rst_n}]
set side_outputs [get_ports {cfg_rdata[*] cfg_resp bist_fail}]
set_input_delay  {*}$outside -max 520 $side_inputs
set_input_delay  {*}$outside -min 0   $side_inputs
set_output_delay {*}$outside -max 520 $side_outputs
set_output_delay {*}$outside -min 0   $side_outputs

# Test controls. test_mode and scan_en are static in every mode and held by
# case analysis in each signoff mode. Only the flow leaves them free, and
# there they get the side-edge budget.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay  {*}$outside -max 520 $test_controls
set_input_delay  {*}$outside -min 0   $test_controls

# Scan chain ends. They move only in shift, where 1 ns of the 5 ns period
# lies outside the block. In the other modes they are static and carry the
# side-edge budget, which keeps the chain ends timed without an exception.
if {$sdc_mode eq "shift"} {
  set scan_budget 1000
} else {
  set scan_budget 520
}
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs
