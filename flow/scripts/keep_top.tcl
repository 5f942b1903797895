# ============================================================================
# keep_top.tcl : per-partition edge registers kept apart in synthesis
# ============================================================================

# Each partition has its own copy of these registers, so that every copy
# drives one side-edge net. The copies load equal values, and opt_merge
# would fold each group into one flop driving all eight partitions along
# the whole strip.
foreach register {
  mtp_mbist_ctrl*/w:op_q
  mtp_mbist_ctrl*/w:address_q
  mtp_mbist_ctrl*/w:background_q
  mtp_mbist_ctrl*/w:invert_q
  mtp_mbist_ctrl*/w:clear_q
  mtp_reset_sync*/w:port_rst_n_q
  mtp_test_ctrl*/w:port_test_bist_q
} {
  select -assert-min 1 $register %ci1:+\[Q\] c:* %i
  setattr -set keep 1 $register %ci1:+\[Q\]
}
