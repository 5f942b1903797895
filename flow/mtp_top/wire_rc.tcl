# ============================================================================
# wire_rc.tcl : placement wire estimate of the top level
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires as the average of M6 and M7
set_wire_rc -signal -layers {M6 M7}
