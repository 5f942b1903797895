# ============================================================================
# abstract_port.tcl : partition LEF and one-corner Liberty view
# ============================================================================

# Runs in the partition's flow settings (make run RUN_SCRIPT=...), once for
# each of SS, TT and FF.
set corner   $::env(ABSTRACT_CORNER)
set database $::env(PORT_ODB)
set output   $::env(ABSTRACT_DIR)
file mkdir $output

# Sign-off names the corners SS, TT and FF; the platform lists WC, TC and BC.
set library_key [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($library_key) [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]] {
  read_liberty $library
}

read_db $database

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model folds the clock port's driving cell into every arc,
# and the top adds its own driver again, so driving cells are skipped here.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PORT_SDC)
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics and clock
# ----------------------------------------------------------------------------
if {![regexp {^([0-9])_} [file tail $database] -> stage]} {
  error "$database does not carry a flow stage number"
}
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Before the tree the clock stays ideal, so the view carries no insertion delay.
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name mtp_port_$corner -cell_name mtp_port $output/mtp_port_$corner.lib
write_abstract_lef -bloat_occupied_layers $output/mtp_port.lef
