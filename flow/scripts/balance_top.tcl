# ============================================================================
# balance_top.tcl : partitions balanced against the register tree
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [balance_tree {estimate_parasitics -placement}]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/4_clock_top.rpt w]
puts $report "Clock arrivals after balancing, placement parasitics"
report_balance $report $insertion
close $report
report_balance stdout $insertion

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before repair. The balanced tree
# is saved, and its hold paths reported, before any repair buffer goes in.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_balanced.sdc
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} > $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} > $::env(REPORTS_DIR)/4_setup_before_repair.rpt

# repair_timing -max_iterations does not bound the run time on this
# design, so setup is repaired without the last gasp moves.
repair_timing_helper -setup -repair_tns 100 -skip_last_gasp

pad_port_hold $::env(HOLD_SLACK_MARGIN) 8 {estimate_parasitics -placement}
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock_top.rpt a]
puts $report "\nClock arrivals after timing repair"
report_balance $report $insertion
close $report
