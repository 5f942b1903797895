# ============================================================================
# fastroute_top.tcl : global route layers and capacity of the top level
# ============================================================================

# Over the partitions, whose abstracts obstruct M1 to M5, M6 is the only
# horizontal layer, and every net between a partition and the centre
# crosses the inner partitions on it. M6 and M7 carry no pins there, so
# they keep nearly all their tracks, and M6 keeps all of them. With 5%
# reserved, 18 gcells on M6 still overflowed after 30 rounds, and with none
# the route ends without overflow (run top_s8).
# The lower layers keep the platform's reduction of a quarter.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
