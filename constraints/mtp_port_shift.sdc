# ============================================================================
# mtp_port_shift.sdc : scan shift mode of mtp_port
# ============================================================================

set sdc_mode shift

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan test mode holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports test_mode]

# MBIST is off while the chains shift.
set_case_analysis 0 [get_ports test_bist]

# Every scan flop loads its SI input, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mtp_port_common.sdc]
