# ============================================================================
# check_floorplan_between_stages.tcl : fill present, routing unfinished
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The narrowest fill cell goes onto the place of a placed logic cell at
# least as wide, so no halo or keep-out sees it. With fill present and at
# least one net unrouted the database is neither placed nor final.
set filler "NULL"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"
        && ($filler eq "NULL" || [$master getWidth] < [$filler getWidth])} {
      set filler $master
    }
  }
}
set host "NULL"
foreach inst [$block getInsts] {
  if {$filler ne "NULL" && [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]
      && [[$inst getMaster] getWidth] >= [$filler getWidth]} {
    set host $inst
    break
  }
}
if {$host eq "NULL" || $filler eq "NULL"} {
  error "no placed logic cell or no fill master in $::env(CHECK_DB)"
}
lassign [$host getLocation] x y
set fill [odb::dbInst_create $block $filler stage_fill]
$fill setOrient [$host getOrient]
$fill setLocation $x $y
$fill setPlacementStatus PLACED
puts "[$filler getName] added on [$host getName]"

# A routed database loses the wire of its first routed net.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    puts "routing of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}

write_db $::env(CHECK_DB_OUT)
