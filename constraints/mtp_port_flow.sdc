# ============================================================================
# mtp_port_flow.sdc : implementation constraints of mtp_port
# ============================================================================

# The flow times func, mbist and the shift paths at once. It holds no test
# port by case analysis, so that scan and collar paths get setup and hold
# repair at 941 ps. The flow copies this file into its results, so the
# common file is found through CONSTRAINTS_DIR from the flow settings.
set sdc_mode flow

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

source [file join $::env(CONSTRAINTS_DIR) mtp_port_common.sdc]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode change only in shift, whose 5 ns period the shift
# mode times, and are held by case analysis in func and mbist. Timed here at
# 941 ps against the built tree, their paths into every scan flop and clock
# gate would take setup repair that no mode needs. Hold stays timed, so the
# shift paths still get hold repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]
