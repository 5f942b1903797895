# ============================================================================
# check_constraints.tcl : stops the flow on unmatched or missing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Names that match nothing
# ----------------------------------------------------------------------------
# OpenSTA only warns when a query finds nothing. The SDC that this stage
# read is read once more with every such warning collected.
set ::unmatched_queries {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched_queries "STA-$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}

set sdc_read [catch {read_sdc $::env(RESULTS_DIR)/1_synth.sdc} sdc_error]

rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn

if {$sdc_read} {
  utl::error FLW 901 "The SDC does not read: $sdc_error"
}
if {[llength $::unmatched_queries]} {
  foreach query $::unmatched_queries {
    puts "Unmatched: $query"
  }
  utl::error FLW 902 "[llength $::unmatched_queries] constraint queries match nothing"
}
puts "Constraints: every query matched"

# ----------------------------------------------------------------------------
# Unconstrained endpoints and ports
# ----------------------------------------------------------------------------
if {![check_setup -verbose]} {
  utl::error FLW 903 "check_setup found unconstrained endpoints, ports without delays, unclocked registers or loops"
}
puts "Constraints: check_setup is clean"
