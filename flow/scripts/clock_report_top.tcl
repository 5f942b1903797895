# ============================================================================
# clock_report_top.tcl : clock balance and slack of one top stage
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Run on its own with one corner loaded, as sign-off judges each corner.
# REPORT_STAGE names the database, and REPORT_SPEF the parasitics; without
# them the wires are estimated from placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M6 M7}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  source $::env(FLOW_SCRIPTS)/final_top.tcl
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set corner [string tolower $::env(CORNERS)]
set report [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock_$corner.rpt w]
puts $report "Stage $::env(REPORT_STAGE), $corner corner alone, $parasitics\n"
report_balance $report [port_insertion [partition_pins [ord::get_db_block]]]

set setup_worst [sta::worst_slack_cmd max]
set hold_worst  [sta::worst_slack_cmd min]
puts $report ""
puts $report [format "%-34s %10.1f ps" "setup WNS" [expr {min(0.0, $setup_worst) * 1e12}]]
puts $report [format "%-34s %10.1f ps" "setup TNS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-34s %10.1f ps" "hold worst" [expr {$hold_worst * 1e12}]]
puts $report [format "%-34s %10.1f ps" "hold TNS" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  >> $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock_$corner.rpt
exec head -40 $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock_$corner.rpt >@ stdout
