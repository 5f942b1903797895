# ============================================================================
# floorplan_top.tcl : die of the strip, sized from the partition
# ============================================================================

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {values} {
  set result 1
  foreach value $values {
    set result [expr {$result / [gcd $result $value] * $value}]
  }
  return $result
}

set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]
set port  [$db findMaster mtp_port]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}

# ----------------------------------------------------------------------------
# Placement grid
# ----------------------------------------------------------------------------
# Along the strip a partition edge must fall on the site and on the tracks
# of every vertical layer up to the top routing layer. Across it, rows and
# the horizontal pin layers of the partition must stay on their grid.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set x_steps   [list [$site getWidth]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getDirection] eq "VERTICAL"} {
    lappend x_steps [$layer getPitch]
  }
}

set y_steps [list [$site getHeight]]
foreach mterm [$port getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {[$mterm getSigType] eq "SIGNAL" && [$layer getDirection] eq "HORIZONTAL"} {
        lappend y_steps [$layer getPitch]
      }
    }
  }
}

set x_step [lcm $x_steps]
set y_step [lcm [lsort -unique -integer $y_steps]]

# ----------------------------------------------------------------------------
# Strip dimensions
# ----------------------------------------------------------------------------
set port_width  [$port getWidth]
set port_height [$port getHeight]
if {$port_width % $x_step || $port_height % $y_step} {
  error "mtp_port is [expr {$port_width / double($dbu)}] x [expr {$port_height / double($dbu)}] um, off the [expr {$x_step / double($dbu)}] x [expr {$y_step / double($dbu)}] um grid"
}

set channel [expr {int(ceil($::env(TOP_CHANNEL_UM) * $dbu / double($x_step))) * $x_step}]
set centre  [expr {int(ceil($::env(TOP_CENTRE_UM) * $dbu / double($x_step))) * $x_step}]
set band    [expr {max(1, int(round($::env(TOP_BAND_UM) * $dbu / double($y_step)))) * $y_step}]

set die_width  [expr {8 * $port_width + 6 * $channel + $centre}]
set die_height [expr {$port_height + 2 * $band}]

# The core stops one row short of the north and south edges. A followpin
# rail on the die edge would lose all its vias and leave its row unpowered.
set row [$site getHeight]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" [expr {$row / double($dbu)}] [expr {$die_width / double($dbu)}] [expr {($die_height - $row) / double($dbu)}]]

# partitions_top.tcl places the partitions on the same figures.
set ::top_channel $channel
set ::top_centre  $centre
set ::top_band    $band

puts "Strip $::env(DIE_AREA) um, channel [expr {$channel / double($dbu)}], centre [expr {$centre / double($dbu)}], band [expr {$band / double($dbu)}] um"
