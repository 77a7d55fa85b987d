# ----------------------------------------------------------------------------
# cell_in_keep_out.tcl  case with a cell in the macro halo
# ----------------------------------------------------------------------------
# A cell is placed in the halo beside the macro.
# stage: placed
# expect: macro_keep_out
proc mutate { } {
  set block [ord::get_db_block]
  set macro [[$block findInst u_macro] getBBox]
  set cell  [$block findInst filler_0]
  $cell setLocation [expr { [$macro xMax] + 540 }] [expr { [$macro yMin] + 2700 }]
}
