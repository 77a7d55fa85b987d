# ----------------------------------------------------------------------------
# chunk_pin_west.tcl  case with a chunk link pin on the west
# ----------------------------------------------------------------------------
# A chunk link pin lies on the west edge instead of the north.
# stage: floorplan
# expect: pin_edges
proc mutate { } {
  place_pin -pin_name {chunk_data[0]} -layer M4 -location {0 40} -force_to_die_boundary
}
