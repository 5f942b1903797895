# ============================================================================
# edge_top.tcl : side-edge registers placed beside their partition
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock_top.tcl
source $::env(FLOW_SCRIPTS)/side_edge_top.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# The centre fence holds every top cell near the centre during global
# placement, which leaves a register that alone drives or samples a pin of
# an outer partition about 705 um from it. Beside the partition's side edge
# the register keeps the long wire on its other side, in a path of a whole
# cycle. trunk_top.tcl gives these registers a clock of their own.
set gap   [expr {4 * $site}]
set moved 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set box [$partition getBBox]
  set west_side [expr {[$partition getOrient] eq "MY"}]
  foreach iterm [side_edge_pins $partition] {
    set cells [partner $iterm]
    if {$cells eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$west_side ? [$box xMax] + $gap : [$box xMin] - $gap}]
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      set left  [expr {$west_side ? $x : $x - $width}]
      set left  [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
      set group [$cell getGroup]
      if {$group ne "NULL"} {
        $group removeInst $cell
      }
      $cell setLocation $left [row_of $block $pin_y]
      set x [expr {$west_side ? $x + $width : $x - $width}]
    }
    incr moved
  }
}
puts "Moved $moved side-edge registers beside their partitions"

source $::env(FLOW_SCRIPTS)/scan_top.tcl
