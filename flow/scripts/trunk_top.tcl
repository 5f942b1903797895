# ============================================================================
# trunk_top.tcl : clock trunk from the centre to the partitions
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_top.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The trunk runs over the partitions on M6 and M7, where their abstracts
# leave the layers free.
set_wire_rc -clock -layers {M6 M7}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set clock_port [$block findBTerm [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set clock_net  [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found clock_x clock_y

set partition_pins {}
set register_pins  {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}

# Partitions on each side of the clock port, nearest first
set west {}
set east {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  if {$x < $clock_x} {
    lappend west [list $iterm $x $y]
  } else {
    lappend east [list $iterm $x $y]
  }
}
set west [lsort -integer -decreasing -index 1 $west]
set east [lsort -integer -increasing -index 1 $east]

set centre_west [[[lindex $west 0 0] getInst] getBBox]
set centre_east [[[lindex $east 0 0] getInst] getBBox]
set centre_x    [expr {([$centre_west xMax] + [$centre_east xMin]) / 2}]

# ----------------------------------------------------------------------------
# Root and spine
# ----------------------------------------------------------------------------
# The root sits under the clock port in the top row. The spine runs down
# the centre region to the row of the partitions' clock pins, where the
# arms and the register tap start.
set trunk_y  [row_of $block [tcl::mathfunc::round [lindex $west 0 2]]]
set root_y   [expr {[$core yMax] - [row_height $block]}]
set spine    [add_buffer $block clock_root $::clock_trunk_cell $clock_x $root_y $clock_net]

set registers [add_buffer $block clock_registers $::clock_trunk_cell $centre_x $trunk_y $spine]
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $registers
}

# ----------------------------------------------------------------------------
# Arms
# ----------------------------------------------------------------------------
# Each arm stops beside every partition's clock pin, in the centre region
# for the nearest partition and in the channel for the others. A stop holds
# one trunk buffer, which drives the next stop, and one tap, which drives
# the partition's clock pin alone.
set margin [expr {round(5.0 * $dbu)}]
foreach side {west east} direction {1 -1} {
  set feed $spine
  set edge [expr {$direction > 0 ? [$centre_east xMin] : [$centre_west xMax]}]
  foreach stop [set $side] {
    lassign $stop iterm pin_x pin_y
    set inst  [$iterm getInst]
    set name  [$inst getName]
    set gap   [expr {abs($edge - $pin_x)}]
    set x     [expr {$pin_x + $direction * min($gap / 2, $margin)}]

    set feed  [add_buffer $block clock_trunk_$name $::clock_trunk_cell $x $trunk_y $feed]
    set port  [add_buffer $block clock_tap_$name $::clock_tap_cell $x [expr {$trunk_y - [row_height $block]}] $feed]
    $iterm disconnect
    $iterm connect $port

    set box  [$inst getBBox]
    set edge [expr {$direction > 0 ? [$box xMin] : [$box xMax]}]
  }
}

puts "Clock trunk: [llength $partition_pins] partition taps, [llength $register_pins] registers on clock_registers"
