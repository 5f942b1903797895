# ============================================================================
# check_floorplan_wrong_outline.mk : partition settings with the first outline
# ============================================================================

# The outline is the 222.912 x 140.400 um of the first pass, not the
# partition's present one. Every other value matches the partition's
# settings, so check_floorplan.tcl must fail on the outline settings.

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export PORT_NORTH_PINS       = in_*
export PORT_SOUTH_PINS       = out_*
export PORT_STREAM_PIN_LAYER = M3
export PORT_SIDE_PIN_LAYER   = M4
export PORT_WIDTH_UM         = 222.912
export PORT_HEIGHT_UM        = 140.4
export MACRO_ORIENTATIONS    = R0 MY
export MACRO_ROWS_HALO_X     = 1
export SCAN_CHAINS           = 16
