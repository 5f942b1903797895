# ============================================================================
# mtp_port_func.sdc : functional mode of mtp_port
# ============================================================================

set sdc_mode func

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan test is off in functional operation, so clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# MBIST is off, so every collar passes the functional RAM inputs.
set_case_analysis 0 [get_ports test_bist]

# No chain shifts in functional operation, so every flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mtp_port_common.sdc]
