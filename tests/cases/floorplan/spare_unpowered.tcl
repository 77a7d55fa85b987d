# ----------------------------------------------------------------------------
# spare_unpowered.tcl  case with a spare off the ground net
# ----------------------------------------------------------------------------
# The ground pin of one spare flop is disconnected.
# stage: final
# expect: spare_supply
# settings: SPARE_ISLANDS=4
set case_spares 1
proc mutate { } {
  [[[ord::get_db_block] findInst spare_2_SDFHx1_1] findITerm VSS] disconnect
}
