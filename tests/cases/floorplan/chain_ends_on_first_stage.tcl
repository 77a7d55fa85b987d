# ----------------------------------------------------------------------------
# chain_ends_on_first_stage.tcl  case with a chain ending on a first stage
# ----------------------------------------------------------------------------
# The last flop of chain 0 samples a ring_clk flop directly, which makes it
# the first stage of a synchronizer.
# stage: placed
# expect: scan_chains
proc mutate { } {
  set block [ord::get_db_block]
  set data  [[$block findInst flop_0_1] findITerm D]
  $data disconnect
  $data connect [$block findNet q_19_0]
}
