# ----------------------------------------------------------------------------
# macro_mirrored_x.tcl  case with the macro mirrored about x
# ----------------------------------------------------------------------------
# The macro is mirrored about the x axis, which turns it upside down.
# stage: floorplan
# expect: macro_orientation
proc mutate { } {
  set macro [[ord::get_db_block] findInst u_macro]
  set box   [$macro getBBox]
  set x     [$box xMin]
  set y     [$box yMin]
  $macro setPlacementStatus PLACED
  $macro setOrient MX
  $macro setLocation $x $y
}
