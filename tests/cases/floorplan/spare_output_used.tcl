# ----------------------------------------------------------------------------
# spare_output_used.tcl  case with a spare output driving a load
# ----------------------------------------------------------------------------
# The link buffer takes its input from a spare buffer's output.
# stage: final
# expect: spare_outputs
# settings: SPARE_ISLANDS=4
set case_spares 1
proc mutate { } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block spare_output_case]
  set spare [$block findInst spare_0_BUFx2_0]
  $spare setDoNotTouch 0
  [$spare findITerm Y] connect $net
  set input [[$block findInst chunk_driver] findITerm A]
  $input disconnect
  $input connect $net
}
