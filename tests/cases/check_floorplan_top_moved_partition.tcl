# ============================================================================
# check_floorplan_top_moved_partition.tcl : u_port1 moved 3.456 um east
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The channel west of u_port1 grows to about 13.8 um, over the 12 um
# allowed, so only the measured channels show the fault.
set inst [$block findInst u_port1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(3.456 * [$block getDbUnitsPerMicron])}] $y
$inst setPlacementStatus LOCKED
puts "u_port1 moved from $x to [lindex [$inst getLocation] 0]"

write_db $::env(CHECK_DB_OUT)
