# ============================================================================
# pdn_top.tcl : top power grid from M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Band straps
# ----------------------------------------------------------------------------
# One M6 pair is centred in each port-buffer band, with a pitch near 10.8 um
# between them. The bands' short M5 straps reach no M6 otherwise, and their
# followpin rails would carry the buffers' current to the nearest channel.
# M6 is the only horizontal layer over the partitions. At a pitch near 5.4
# um the pairs took an eighth of it, and global routing left 4 to 18 gcells
# of M6 overflowing (runs top_n4 and top_n5). The drop with the partitions'
# current taken along their straps was 0.77% at that pitch (run top_n3),
# against 2.4%.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set partition [[$block findInst u_port0] getBBox]

set south     [expr {([$core yMin] + [$partition yMin]) / 2.0 / $dbu}]
set north     [expr {([$partition yMax] + [$core yMax]) / 2.0 / $dbu}]
set pair      [expr {2 * 0.288 + 0.096}]
set m6_pitch  [expr {round(($north - $south) / round(($north - $south) / 10.8) * 500) / 500.0}]
set m6_offset [expr {$south - $pair / 2 - [$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------
# M5 stops at the partitions, whose abstracts obstruct M1 to M5. M6 and up
# run over the whole strip.
define_pdn_grid -name strip -voltage_domains CORE -pins M9

add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54      -offset 0          -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54      -offset 0          -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12  -pitch 5.4       -offset 0.3        -spacing 0.072
add_pdn_stripe -grid strip -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_offset -spacing 0.096
add_pdn_stripe -grid strip -layer M7 -width 0.544 -pitch 10.8      -offset 2.0        -spacing 0.544
add_pdn_stripe -grid strip -layer M8 -width 1.6   -pitch 10.0      -offset 2.0        -spacing 1.6
add_pdn_stripe -grid strip -layer M9 -width 1.6   -pitch 10.0      -offset 2.0        -spacing 1.6

add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}

# Cuts above M6 are spread to the deck's V6, V7 and V8 spacing (45, 45 and
# 57 nm), which the default via arrays break.
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid strip -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition offers its supply on M5 straps, reached from the M6 straps
# of the strip grid above it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mtp_port
add_pdn_connect -grid partitions -layers {M5 M6}
