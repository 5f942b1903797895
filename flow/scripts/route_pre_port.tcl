# ============================================================================
# route_pre_port.tcl : routing resources of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------
# Every macro blocks M1 to M4, so horizontal wires between the queue row and
# the ring row can only use M2 and M4 in the channels and the middle band.
# There the platform's 0.25 on every layer left 1 to 2 tracks short per
# gcell (run port_grt_1), while vertical layers had room. M4 carries no cell
# pins, so its reserve is cut to 0.10. The adjustment is set here and not at
# the floorplan, so that the placer's routability model is unchanged.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20

# ----------------------------------------------------------------------------
# Gcell grid origin
# ----------------------------------------------------------------------------
# The router takes a share of a gcell's tracks away for the part that a
# macro covers. Where a macro's pin edge lies near the far side of a gcell,
# the gcell that holds its pins keeps no horizontal track, and the router
# then counts every pin as overflow and detours through the macro (run
# port_grt_2: 94 of 135 overflowing gcells on the descriptor and table
# RAMs). The grid origin is moved so that no pin gcell is more than about
# two thirds covered. The router's gcell is 0.57 um here.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set gcell       [expr {round(0.57 * $dbu)}]
set pin_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  if {[llength $pin_x]} {
    lappend pin_columns [list [$inst getName] [lindex [lsort -integer $pin_x] 0] [$box xMin] [$box xMax]]
  }
}

proc covered_share {origin gcell column} {
  lassign $column name pin macro_low macro_high
  set low  [expr {$origin + (($pin - $origin) / $gcell) * $gcell}]
  set high [expr {$low + $gcell}]
  set overlap [expr {min($high, $macro_high) - max($low, $macro_low)}]
  return [expr {max(0, $overlap) / double($gcell)}]
}

set best_origin 0
set best_share  2.0
for {set origin 0} {$origin < $gcell} {incr origin [expr {$dbu / 100}]} {
  set worst 0.0
  foreach column $pin_columns {
    set worst [expr {max($worst, [covered_share $origin $gcell $column])}]
  }
  if {$worst < $best_share} {
    set best_share  $worst
    set best_origin $origin
  }
}
puts [format "Gcell origin x %.3f um, worst pin gcell %.0f%% covered (%.0f%% at 0)" \
  [expr {$best_origin / double($dbu)}] [expr {100 * $best_share}] \
  [expr {100 * [tcl::mathfunc::max {*}[lmap column $pin_columns {covered_share 0 $gcell $column}]]}]]

# The origin is moved west by less than a gcell, so the grid still covers
# the pins on the west edge.
if {$best_origin > 0} {
  set best_origin [expr {$best_origin - $gcell}]
}
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -grid_origin {$best_origin 0}"
