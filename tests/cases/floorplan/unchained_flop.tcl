# ----------------------------------------------------------------------------
# unchained_flop.tcl  case with a scan flop on no chain
# ----------------------------------------------------------------------------
# A scan flop is left off every chain.
# stage: placed
# expect: scan_chains
proc mutate { } {
  set block [ord::get_db_block]
  set flop  [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] flop_spare]
  [$flop findITerm CLK] connect [$block findNet core_clk]
  [$flop findITerm SE] connect [$block findNet scan_en]
  $flop setLocation 5000 5000
  $flop setPlacementStatus PLACED
}
