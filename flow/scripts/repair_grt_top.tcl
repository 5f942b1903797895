# ============================================================================
# repair_grt_top.tcl : top repair on global route parasitics
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR)
# and replaced by the passes below. Setup is repaired like after the tree,
# without the last gasp moves: with the relay stage no one-cycle net spans
# more than two partitions, and what misses on the routes are a few dozen
# endpoints behind the input ports and in the management decoder (run
# top_t1, -63 ps).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

# ----------------------------------------------------------------------------
# Clock balance on the routes
# ----------------------------------------------------------------------------
# The trunk's routes over the inner partitions leave the band and run on M6
# and M7, so on global-route parasitics u_port2, u_port3 and u_port5 had
# their clock pins 70 to 93 ps after the others at SS, and their inputs
# missed hold by up to 61 ps while those of u_port0 kept 22 ps (run
# top_c1). The tree is balanced again here, before any repair, so that the
# ports' hold is judged on a balanced tree. The detailed placer must be
# set up in this session before a buffer goes in, or insert_buffer stops
# in its legaliser (SIGFPE in Opendp::pointOffMacro). New buffers are
# legalised and their nets routed before they are timed.
proc settle_routes {} {
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

global_route -start_incremental
detailed_placement
set insertion [balance_tree settle_routes]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
estimate_parasitics -global_routing

set report [open $::env(REPORTS_DIR)/5_clock_balance.rpt w]
puts $report "Clock arrivals after balancing, global route parasitics"
report_balance $report $insertion
close $report
report_balance stdout $insertion

# ----------------------------------------------------------------------------
# Slew, capacitance and wire length
# ----------------------------------------------------------------------------
# The routed side-edge nets run over the partitions on M6 and M7, and only
# now are their lengths and layers known.
#
# The scan enable and reset nets of the centre came out of placement with
# one BUFx24 to 70 or more flops, which read 314 to 369 ps at SS once
# routed (run top_n6), so repair works to a fanout limit of 40 here. The
# limit stays in this session's constraints, not in the sign-off ones.
set_max_fanout 40 [current_design]
repair_design -verbose

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp -verbose

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The ports get their delay buffers first, see pad_port_hold.
estimate_parasitics -global_routing
global_route -start_incremental
pad_port_hold $::env(HOLD_SLACK_MARGIN) 8 settle_routes
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

check_placement
source $::env(FLOW_SCRIPTS)/grt_report_top.tcl
