# ============================================================================
# trunk_top.tcl : balanced clock trunk to the partitions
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
foreach side {west east} {
  set count [llength [set $side]]
  if {$count < 2 || ($count & ($count - 1)) != 0} {
    error "the trunk needs a power of two of partitions on each side, $side has $count"
  }
}

set centre_west [[[lindex $west 0 0] getInst] getBBox]
set centre_east [[[lindex $east 0 0] getInst] getBBox]
set centre_x    [expr {([$centre_west xMax] + [$centre_east xMin]) / 2}]

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------
# Wire delay is the same at every corner and cell delay is not, so the
# partitions match at both the slow and the fast corner only if each one
# is reached through the same buffers and the same lengths of wire. The
# trunk is therefore a binary tree along the top band, whose rows run over
# the whole width. Each branch point sits midway between the taps below
# it, and each leaf runs along the band and down the channel to a tap
# beside the partition's clock pin.
set row       [row_height $block]
set ::trunk_band_y  [expr {[$core yMax] - 4 * $row}]
set ::trunk_segment [expr {round(120.0 * $dbu)}]
set ::trunk_margin  [expr {round(5.0 * $dbu)}]

# Buffers spread evenly along a path of corners {x y ...}, no wire between
# two of them longer than segment. The last one stands at the path's end.
proc path_length {points} {
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_along {points distance} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step} {
      set fraction [expr {$step == 0 ? 0.0 : double($distance) / $step}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}

proc add_chain {block name feed points cell last_cell} {
  set length [path_length $points]
  set count  [expr {max(1, int(ceil(double($length) / $::trunk_segment)))}]
  for {set k 1} {$k <= $count} {incr k} {
    lassign [point_along $points [expr {$length * $k / double($count)}]] x y
    set master [expr {$k == $count ? $last_cell : $cell}]
    set feed [add_buffer $block ${name}_$k $master $x $y $feed]
  }
  return $feed
}

# Tap position beside each pin, in the channel on the centre's side
proc tap_x {stop direction} {
  return [expr {[lindex $stop 1] + $direction * $::trunk_margin}]
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------
set band_y $::trunk_band_y
set root   [add_buffer $block clock_root $::clock_trunk_cell $clock_x $band_y $clock_net]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A branch feeds the taps of a contiguous group of partitions. Its node
# stands midway between the group's outermost taps.
proc build_branch {block name feed from_x stops direction} {
  set band_y $::trunk_band_y
  set first [tap_x [lindex $stops 0] $direction]
  set last  [tap_x [lindex $stops end] $direction]
  if {[llength $stops] == 1} {
    set pin_y [lindex $stops 0 2]
    set name  clock_tap_[[[lindex $stops 0 0] getInst] getName]
    set feed  [add_chain $block $name $feed [list $from_x $band_y $first $band_y $first $pin_y] \
      $::clock_trunk_cell $::clock_tap_cell]
    set iterm [lindex $stops 0 0]
    $iterm disconnect
    $iterm connect $feed
    return
  }
  set node_x [expr {($first + $last) / 2}]
  set feed   [add_chain $block $name $feed [list $from_x $band_y $node_x $band_y] \
    $::clock_trunk_cell $::clock_trunk_cell]
  set ::trunk_nodes($name) $feed
  set half   [expr {[llength $stops] / 2}]
  build_branch $block ${name}a $feed $node_x [lrange $stops 0 [expr {$half - 1}]] $direction
  build_branch $block ${name}b $feed $node_x [lrange $stops $half end] $direction
}

# The west arm's taps lie east of their pins and the east arm's west
build_branch $block clock_trunk_w $root $clock_x $west  1
build_branch $block clock_trunk_e $root $clock_x $east -1

# ----------------------------------------------------------------------------
# Relay taps
# ----------------------------------------------------------------------------
# The relay registers that edge_top.tcl placed in a channel take their
# clock from the leaf of the partition whose side edge faces that channel,
# just ahead of its tap, on a net of their own that the tree builder
# buffers. balance_top.tcl then delays it
# by the partition's insertion delay.
set edge_registers [side_edge_registers $block $register_pins]
set clock_pin [[[lindex $partition_pins 0] getMTerm] getName]
dict for {name pins} $edge_registers {
  set tap [[[[$block findInst $name] findITerm $clock_pin] getNet] getFirstDriverInst]
  lassign [[$tap findITerm Y] getAvgXY] found x y
  set net [add_buffer $block clock_edge_tap_$name $::clock_trunk_cell $x $y [[$tap findITerm A] getNet]]
  $net rename clock_edge_$name
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock trunk: [llength $pins] relay registers beside $name on clock_edge_$name"
}
set register_pins [lmap iterm $register_pins {expr {[$iterm getNet] eq $clock_net ? $iterm : [continue]}}]

# ----------------------------------------------------------------------------
# Register tap
# ----------------------------------------------------------------------------
# The registers hang on the node that feeds the two inner eastern
# partitions, through a leaf of the same length as a partition's. Their
# tap then sees the partitions' wire and buffers up to the tap, and what
# remains to balance is cell delay (the view's insertion against the
# register tree), which delay buffers match at both corners alike.
set inner     [lrange $east 0 1]
set node_x    [expr {([tap_x [lindex $inner 0] -1] + [tap_x [lindex $inner 1] -1]) / 2}]
set leaf      [expr {abs([tap_x [lindex $inner 0] -1] - $node_x) + abs($band_y - [lindex $inner 0 2])}]
set across    [expr {abs($node_x - $centre_x)}]
set registers_y [expr {$band_y - max(0, $leaf - $across)}]
set registers [add_chain $block clock_registers_leaf $::trunk_nodes(clock_trunk_ea) \
  [list $node_x $band_y $centre_x $band_y $centre_x $registers_y] $::clock_trunk_cell $::clock_tap_cell]
$registers rename clock_registers
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $registers
}

set buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_*]]
puts "Clock trunk: $buffers buffers, [llength $partition_pins] partition taps, [llength $register_pins] registers on clock_registers"
