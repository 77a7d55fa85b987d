# ----------------------------------------------------------------------------
# obs_pin_on_m7.tcl  case with an observation pin on M7
# ----------------------------------------------------------------------------
# An observation pin is drawn on M7, above the slice's top layer.
# stage: floorplan
# expect: pin_layers
proc mutate { } {
  place_pin -pin_name {obs_valid} -layer M7 -location {1.2 0} -force_to_die_boundary
}
