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

# ----------------------------------------------------------------------------
# Bands over the partitions
# ----------------------------------------------------------------------------
# The bands above and below the partitions are the only stretch where M2 and
# M4 run along the strip. The acknowledge and scan pins sit at the south end
# of the partitions' side edges, and with M6 full in the lowest gcell rows
# the router put 68 repeated spans on M2 in the south band, where a 190 um
# span reaches 641 ps of slew at SS (run top_n1). Port buffer nets in the
# bands run north to south, so the horizontal layers there are closed over
# each partition and the spans take M6 higher up.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set inset 1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu) + $inset}]
  set east [expr {[$box xMax] / double($dbu) - $inset}]
  foreach {low high} [list [$die yMin] [$box yMin] [$box yMax] [$die yMax]] {
    foreach layer {M2 M4} {
      set_global_routing_region_adjustment \
        [list $west [expr {$low / double($dbu)}] $east [expr {$high / double($dbu)}]] \
        -layer $layer -adjustment 1.0
    }
  }
}
