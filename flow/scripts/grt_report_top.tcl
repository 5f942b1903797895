# ============================================================================
# grt_report_top.tcl : clock balance on global route parasitics
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

estimate_parasitics -global_routing

set report [open $::env(REPORTS_DIR)/5_clock_top.rpt w]
puts $report "Clock arrivals after global route repair, global route parasitics"
report_balance $report [port_insertion [partition_pins [ord::get_db_block]]]
puts $report ""
puts $report [format "%-12s %10.1f ps" "setup WNS" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
puts $report [format "%-12s %10.1f ps" "setup TNS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-12s %10.1f ps" "hold worst" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
exec cat $::env(REPORTS_DIR)/5_clock_top.rpt >@ stdout
