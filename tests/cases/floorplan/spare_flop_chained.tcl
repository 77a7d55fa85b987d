# ----------------------------------------------------------------------------
# spare_flop_chained.tcl  case with a spare flop on a chain
# ----------------------------------------------------------------------------
# A spare flop takes its scan input from the first flop of chain 0.
# stage: placed
# expect: scan_chains
set case_spares 1
proc mutate { } {
  set block [ord::get_db_block]
  set spare [$block findInst spare_0_SDFHx1_0]
  set pin [$spare findITerm SI]
  [$pin getNet] setDoNotTouch 0
  $pin disconnect
  $pin connect [$block findNet q_0_0]
}
