# ----------------------------------------------------------------------------
# top_slice_mirrored_y.tcl  top case with slice 2 mirrored about y
# ----------------------------------------------------------------------------
# Slice 2 is mirrored about the y axis, which reverses its lane order.
# level: mtu_top
# stage: floorplan
# expect: macro_orientation
proc mutate { } {
  set slice [[ord::get_db_block] findInst u_slice2]
  set box   [$slice getBBox]
  set x     [$box xMin]
  set y     [$box yMin]
  $slice setPlacementStatus PLACED
  $slice setOrient MY
  $slice setLocation $x $y
}
