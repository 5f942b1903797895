# ============================================================================
# mtp_top_flow.sdc : mtp_top constraints for the flow, modes merged
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {outside pattern delay} {
  set inputs  [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay  {*}$outside -max $delay $inputs
  set_input_delay  {*}$outside -min 0      $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min 0      $outputs
}

port_budget $outside fab_*  420
port_budget $outside mac_*  380
port_budget $outside mgmt_* 470
port_budget $outside ack_*  470

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# The test controls stay free so that shift and MBIST paths are built and
# hold-repaired with the functional ones. Test ports keep the share of the
# period that shift mode gives them outside (1 ns of 5 ns).
port_budget $outside {scan_* test_*} 188

# scan_en and test_mode change only in shift and are held by case analysis
# in every sign-off mode. Timed at 941 ps against the built tree, their
# paths into every scan flop and clock gate took setup repair that no mode
# needs (run top_t1, -435 ps into the SE pins at global route). Hold stays
# timed, so the shift paths still get hold repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n takes the clock's own edge, not a register's arrival, because its
# bound below leaves clock latency out.
set_input_delay -clock clk 0 [get_ports rst_n]

# rst_n is asynchronous and reaches only the first stage of the two-flop
# synchronizer in mtp_reset_sync. Its wire is bounded to one period, and the
# hold check is dropped because the board's edge has no relation to clk.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
