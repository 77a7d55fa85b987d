# ----------------------------------------------------------------------------
# chain_unequal.tcl  case with core chains of 1 and 3 flops
# ----------------------------------------------------------------------------
# The second flop of chain 1 moves to the end of chain 2, so the core chains
# hold 1 and 3 flops.
# stage: placed
# expect: scan_chains
proc mutate { } {
  set block       [ord::get_db_block]
  set first_net   [$block findNet q_1_0]
  set out_one     [$block findBTerm {scan_out[1]}]
  set out_two     [$block findBTerm {scan_out[2]}]
  set out_one_net [$out_one getNet]
  set out_two_net [$out_two getNet]
  set moved       [[$block findInst flop_1_1] findITerm SI]
  $out_one disconnect
  $out_one connect $first_net
  $moved disconnect
  $moved connect $out_two_net
  $out_two disconnect
  $out_two connect $out_one_net
}
