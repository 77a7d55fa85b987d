# ----------------------------------------------------------------------------
# lane_out_of_order.tcl  case with two lanes trading their first pins
# ----------------------------------------------------------------------------
# The first address pins of lanes 0 and 1 trade places.
# stage: floorplan
# expect: lane_order
proc mutate { } {
  set block [ord::get_db_block]
  set first  [[lindex [[$block findBTerm {obs_addr[0]}] getBPins] 0] getBBox]
  set second [[lindex [[$block findBTerm {obs_addr[48]}] getBPins] 0] getBBox]
  set first_x  [expr { ([$first xMin] + [$first xMax]) / 2000.0 }]
  set second_x [expr { ([$second xMin] + [$second xMax]) / 2000.0 }]
  place_pin -pin_name {obs_addr[0]}  -layer M3 -location [list $second_x 0] -force_to_die_boundary
  place_pin -pin_name {obs_addr[48]} -layer M3 -location [list $first_x 0] -force_to_die_boundary
}
