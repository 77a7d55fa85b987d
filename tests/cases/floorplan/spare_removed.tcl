# ----------------------------------------------------------------------------
# spare_removed.tcl  case with one spare taken out of an island
# ----------------------------------------------------------------------------
# One NAND of island 0 is removed.
# stage: final
# expect: spare_mix
# settings: SPARE_ISLANDS=4
set case_spares 1
proc mutate { } {
  set spare [[ord::get_db_block] findInst spare_0_NAND2x1_1]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $spare
}
