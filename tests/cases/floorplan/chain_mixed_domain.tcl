# ----------------------------------------------------------------------------
# chain_mixed_domain.tcl  case with a ring_clk flop in a core chain
# ----------------------------------------------------------------------------
# A flop of core chain 5 is clocked by ring_clk.
# stage: placed
# expect: scan_chains
proc mutate { } {
  set block [ord::get_db_block]
  set clock [[$block findInst flop_5_0] findITerm CLK]
  $clock disconnect
  $clock connect [$block findNet ring_clk]
}
