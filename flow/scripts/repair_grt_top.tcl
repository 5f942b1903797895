# ============================================================================
# repair_grt_top.tcl : top repair on global route parasitics
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR).
# Its setup pass cycled for hours through the side-edge nets to the outer
# partitions, which miss by more than buffering recovers (design review
# U1), so setup keeps the clock-tree stage's repair. Slew, capacitance and
# hold are repaired here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

# ----------------------------------------------------------------------------
# Slew, capacitance and wire length
# ----------------------------------------------------------------------------
# The routed side-edge nets run over the partitions on M6 and M7, and only
# now are their lengths and layers known.
repair_design -verbose

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The ports get their delay buffers first, see pad_port_hold.
estimate_parasitics -global_routing
pad_port_hold $::env(HOLD_SLACK_MARGIN) 8 global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

check_placement
source $::env(FLOW_SCRIPTS)/grt_report_top.tcl
