# ----------------------------------------------------------------------------
# chain_crossed.tcl  case with chains 0 and 1 on swapped outputs
# ----------------------------------------------------------------------------
# Chains 0 and 1 come out on each other's scan_out port.
# stage: placed
# expect: scan_chains
proc mutate { } {
  set block  [ord::get_db_block]
  set first  [$block findBTerm {scan_out[0]}]
  set second [$block findBTerm {scan_out[1]}]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}
