# ============================================================================
# keep_port.tcl : registers kept one for one with the RTL
# ============================================================================

# Registers that load equal values sit in different units on purpose (the
# flush connection of the queue manager and of the acknowledge unit, the
# background register of every collar). opt_merge would fold them into one
# flop, which then has no partner in the RTL for the equivalence check.
select -assert-min 1 t:\$dff t:\$sdff
setattr -set keep 1 t:\$dff t:\$sdff t:\$dffe t:\$sdffe t:\$sdffce
