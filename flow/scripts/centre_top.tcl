# ============================================================================
# centre_top.tcl : top logic fenced into the centre region
# ============================================================================

# The placer would otherwise pull every per-port register out to its
# partition, since the register's broadcast input spans the strip anyway.
# Held in the centre, the registers drive repeated wires within the
# side-edge budget. The fence holds for global placement only and is lifted
# before repair.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set west  [[[$block findInst u_port3] getBBox] xMax]
set east  [[[$block findInst u_port4] getBBox] xMin]

set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
set group [odb::dbGroup_create $region centre]

set fenced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  $group addInst $inst
  incr fenced
}
puts "Fenced $fenced cells into the centre region"
