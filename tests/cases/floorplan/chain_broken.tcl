# ----------------------------------------------------------------------------
# chain_broken.tcl  case with chain 3 cut between its flops
# ----------------------------------------------------------------------------
# Chain 3 is cut between its two flops.
# stage: placed
# expect: scan_chains
proc mutate { } {
  [[[ord::get_db_block] findInst flop_3_1] findITerm SI] disconnect
}
