# ----------------------------------------------------------------------------
# top_chain_to_wrong_slice.tcl  top case with chain 0 into slice 1
# ----------------------------------------------------------------------------
# The top's scan_in[0] reaches slice 1 and scan_in[20] slice 0.
# level: mtu_top
# stage: placed
# expect: scan_chains
proc mutate { } {
  set block  [ord::get_db_block]
  set first  [[$block findInst u_slice0] findITerm {scan_in[0]}]
  set second [[$block findInst u_slice1] findITerm {scan_in[0]}]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}
