# ============================================================================
# mtp_port_mbist.sdc : at-speed MBIST mode of mtp_port
# ============================================================================

set sdc_mode mbist

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan test is off during MBIST, so clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# MBIST is on, so every collar drives its macro from the registered bist bus.
set_case_analysis 1 [get_ports test_bist]

# No chain shifts during MBIST.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mtp_port_common.sdc]
