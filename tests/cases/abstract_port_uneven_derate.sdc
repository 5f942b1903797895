# ============================================================================
# abstract_port_uneven_derate.sdc : mtp_port with a 10% late cell derate
# ============================================================================

# The top scales the view's arcs by 5%, so a partition derated at 10% on
# its cells must have its view refused.
source [file join $::env(CONSTRAINTS_DIR) mtp_port_flow.sdc]

set_timing_derate -late 1.10 -cell_delay
