# ============================================================================
# scan_shift_dead_enable.tcl : one scan flop with its enable tied low
# ============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop in $::env(SCAN_DB)"
}

# The flop keeps its place in the chain, so only the shift shows the fault.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] dead_enable_tie]
set net [odb::dbNet_create $block dead_enable]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "SE of [$flop getName] tied low"

write_db $::env(SCAN_DB_OUT)
