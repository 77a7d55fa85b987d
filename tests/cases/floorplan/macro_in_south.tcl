# ----------------------------------------------------------------------------
# macro_in_south.tcl  case with the macro in the south half
# ----------------------------------------------------------------------------
# The macro stands in the south half, in the way of the intake.
# stage: floorplan
# expect: macro_north_band
proc mutate { } {
  set macro [[ord::get_db_block] findInst u_macro]
  $macro setPlacementStatus PLACED
  $macro setLocation [lindex [$macro getLocation] 0] 1080
}
