# ============================================================================
# floorplan_port.tcl : partition outline on the site and track grid
# ============================================================================

set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$tech getDbUnitsPerMicron]
foreach library [$db getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}

# ----------------------------------------------------------------------------
# Grid steps
# ----------------------------------------------------------------------------
# The width lands on the site and on every vertical track up to M7, which
# the top routes over the partition, so mirrored copies stay on the grid.
# The height lands on the row and on the M4 pitch of the side-edge pins.
set x_pitches [list [$site getWidth]]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend x_pitches [$layer getPitch]
  }
}
set y_pitches [list [$site getHeight] [[$tech findLayer $::env(PORT_SIDE_PIN_LAYER)] getPitch]]

# Least common multiple of each list, grown one multiple at a time
set steps {}
foreach pitches [list $x_pitches $y_pitches] {
  set step [lindex $pitches 0]
  foreach pitch $pitches {
    set multiple $step
    while {$multiple % $pitch} {
      incr multiple $step
    }
    set step $multiple
  }
  lappend steps $step
}
lassign $steps x_step y_step

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width  [expr {round($::env(PORT_WIDTH_UM)  * $dbu / double($x_step)) * $x_step}]
set height [expr {round($::env(PORT_HEIGHT_UM) * $dbu / double($y_step)) * $y_step}]

# The core stays one row inside the north and south edges, because rails
# on the outline lose their vias, half of each rail being outside. It stays
# one site inside the west and east edges, because the grid turns every
# rail that touches the outline into an M1 and M2 supply pin.
set x_margin [$site getWidth]
set y_margin [$site getHeight]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  [expr {$x_margin / double($dbu)}] [expr {$y_margin / double($dbu)}] \
  [expr {($width - $x_margin) / double($dbu)}] [expr {($height - $y_margin) / double($dbu)}]]

puts [format "Partition outline %.3f x %.3f um, %d x %.3f by %d x %.3f um, core %.0f um2" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  [expr {$width / $x_step}] [expr {$x_step / double($dbu)}] \
  [expr {$height / $y_step}] [expr {$y_step / double($dbu)}] \
  [expr {($width - 2 * $x_margin) * double($height - 2 * $y_margin) / $dbu / $dbu}]]

source $::env(FLOW_SCRIPTS)/check_constraints.tcl
