# ============================================================================
# check_floorplan_wrong_side.mk : partition settings with swapped stream pins
# ============================================================================

# The stream pins are swapped between the north and south edges and put on
# M6, above the partition's top layer. check_floorplan.tcl must fail on the
# pin sides in the settings and on the pin and routing layers.

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export PORT_NORTH_PINS       = out_*
export PORT_SOUTH_PINS       = in_*
export PORT_STREAM_PIN_LAYER = M6
export PORT_SIDE_PIN_LAYER   = M4
export PORT_WIDTH_UM         = 177.984
export PORT_HEIGHT_UM        = 162
export MACRO_ORIENTATIONS    = R0 MY
export MACRO_ROWS_HALO_X     = 1
export SCAN_CHAINS           = 16
