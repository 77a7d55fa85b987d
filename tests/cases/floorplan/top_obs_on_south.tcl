# ----------------------------------------------------------------------------
# top_obs_on_south.tcl  top case with slice 2's observation south
# ----------------------------------------------------------------------------
# The observation port of slice 2, which faces north, lies on the south edge.
# level: mtu_top
# stage: floorplan
# expect: pin_edges
proc mutate { } {
  place_pin -pin_name obs2_valid -layer M3 -location {3 0} -force_to_die_boundary
}
