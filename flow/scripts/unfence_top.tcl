# ============================================================================
# unfence_top.tcl : centre fence lifted after the first placement
# ============================================================================

set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
