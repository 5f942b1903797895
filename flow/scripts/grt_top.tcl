# ============================================================================
# grt_top.tcl : layer capacity and hold exclusions for global route
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

# The floorplan stored the platform's adjustments, so the top's own are
# set again here.
source $::env(FLOW_SCRIPTS)/fastroute_top.tcl

# Input port paths stay out of hold repair, see hold_exclude_ports.
# grt_report_top.tcl takes the exception out again.
hold_exclude_ports
