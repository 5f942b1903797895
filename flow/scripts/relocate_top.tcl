# ============================================================================
# relocate_top.tcl : centre fence lifted, cells moved off the partitions
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Centre fence
# ----------------------------------------------------------------------------
# The fence served global placement. Lifted, it lets repair buffers, port
# buffers and repeaters be legalized wherever they stand.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Cells over the partitions
# ----------------------------------------------------------------------------
# Repair places its buffers along the net, and on the top many nets cross
# the partitions, where no row is. The detailed placer searches only a few
# tens of um, so each such cell is first moved just past the nearest edge
# of its partition, into a channel, the centre region or a band.

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach partition $partitions {
    if {$x <= [$partition xMin] || $x >= [$partition xMax] || $y <= [$partition yMin] || $y >= [$partition yMax]} {
      continue
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set moves {}
    foreach {distance new_x new_y} [list \
      [expr {$x - [$partition xMin]}] [expr {[$partition xMin] - $width}] [$box yMin] \
      [expr {[$partition xMax] - $x}] [$partition xMax] [$box yMin] \
      [expr {$y - [$partition yMin]}] [$box xMin] [expr {[$partition yMin] - $height}] \
      [expr {[$partition yMax] - $y}] [$box xMin] [$partition yMax]] {
      if {$new_x >= [$core xMin] && $new_x + $width <= [$core xMax] && $new_y >= [$core yMin] && $new_y + $height <= [$core yMax]} {
        lappend moves [list $distance $new_x $new_y]
      }
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "Moved $moved cells off the partitions"

# Port buffers, repeaters and repair buffers join the supply nets here.
global_connect
