# ============================================================================
# check_floorplan_overfull.tcl : extra cells for 15% of the core
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Copies of the largest buffer are stacked on it, unconnected, until they
# fill 15% of the core. A partition near its 53% target then reads well
# over 53.5%, and only the utilization shows the fault, because the copies
# share the buffer's place and have no net or scan pin of their own.
set buffer "NULL"
set area   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^BUF} [$master getName]] && [$inst isPlaced]
      && [$master getWidth] * [$master getHeight] > $area} {
    set buffer $inst
    set area   [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$buffer eq "NULL"} {
  error "no placed buffer in $::env(CHECK_DB)"
}

set count [expr {int(ceil(0.15 * [$core dx] * double([$core dy]) / $area))}]
lassign [$buffer getLocation] x y
for {set i 0} {$i < $count} {incr i} {
  set copy [odb::dbInst_create $block [$buffer getMaster] overfull_$i]
  $copy setOrient [$buffer getOrient]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}
puts "$count copies of [[$buffer getMaster] getName] added on [$buffer getName]"

write_db $::env(CHECK_DB_OUT)
