# ============================================================================
# clock_report_top.tcl : clock arrivals on the extracted layout
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

set partition_pins [partition_pins [ord::get_db_block]]
set report [open $::env(REPORTS_DIR)/6_clock_top.rpt w]
puts $report "Clock arrivals on extracted parasitics"
report_balance $report [port_insertion $partition_pins]
close $report
