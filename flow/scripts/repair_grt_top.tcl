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
# Hold from the input ports is left unrepaired, see hold_exclude_ports.
# So is hold to the output ports. An output's -min budget counts from a top
# register's late clock, about 790 ps at SS, whose derate puts it some
# 60 ps after the partition's launch with no credit for the shared trunk.
# Buffering the 2,048 mac_data bits ran for hours at this stage.
estimate_parasitics -global_routing
hold_exclude_ports
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to [all_outputs]
hold_include_ports

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

check_placement
source $::env(FLOW_SCRIPTS)/grt_report_top.tcl
