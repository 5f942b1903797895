# ============================================================================
# route_port.tcl : repair on global-route parasitics
# ============================================================================

estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp

# Hold repair on global-route parasitics brought the partition from about
# -10 ns to -0.1 ns of hold TNS with 2,300 buffers and then added a buffer
# an iteration with no gain (run port_d32). Its buffers are capped at 3% of
# the instances, and the cap ends the repair without ending the stage.
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
  puts "Hold repair stopped: $message"
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
