# ============================================================================
# place_port.tcl : setup repair of the placed partition
# ============================================================================

# The stock flow repairs setup first after the clock tree. The partition
# repairs it once here already, because the placed database is judged on
# setup at the slow corner. Hold is left to the clock tree stage, where the
# clock latencies are known.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp

# check_placement stops the stage on any violation
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
