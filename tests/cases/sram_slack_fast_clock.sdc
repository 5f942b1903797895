# ============================================================================
# sram_slack_fast_clock.sdc : mtp_port functional mode at 250 ps
# ============================================================================

set sdc_mode func

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Shorter than the 240 ps SRAM access with its derate, so every read path
# misses the 40 ps margin.
create_clock -name clk -period 250 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_bist]
set_case_analysis 0 [get_ports scan_en]

source constraints/mtp_port_common.sdc
