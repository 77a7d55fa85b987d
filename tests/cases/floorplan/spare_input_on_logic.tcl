# ----------------------------------------------------------------------------
# spare_input_on_logic.tcl  case with a spare input on a logic net
# ----------------------------------------------------------------------------
# One input of a spare NOR is moved from its tie net to a flop's output.
# stage: final
# expect: spare_ties
# settings: SPARE_ISLANDS=4
set case_spares 1
proc mutate { } {
  set block [ord::get_db_block]
  set spare [$block findInst spare_1_NOR2x1_0]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set pin [$spare findITerm A]
  $pin disconnect
  $pin connect [$block findNet q_0_0]
}
