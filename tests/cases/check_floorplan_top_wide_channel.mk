# ============================================================================
# check_floorplan_top_wide_channel.mk : top settings with wide channels
# ============================================================================

# The channels are set to 14 um, above the 12 um allowed between
# partitions, and the top's chains are counted from the wrong port.
# check_floorplan.tcl must fail on the channel and chain settings.

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TOP_CHANNEL_UM    = 14
export SCAN_CHAINS       = 8
export SCAN_FIRST_CHAIN  = 120
