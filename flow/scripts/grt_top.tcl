# ============================================================================
# grt_top.tcl : layer capacity for global route
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

# The floorplan stored the platform's adjustments, so the top's own are
# set again here.
source $::env(FLOW_SCRIPTS)/fastroute_top.tcl
