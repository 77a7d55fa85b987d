# ----------------------------------------------------------------------------
# clock_off_middle.tcl  case with core_clk off the edge middle
# ----------------------------------------------------------------------------
# core_clk lies at the west end of the north edge, away from the link pins.
# stage: floorplan
# expect: link_middle
proc mutate { } {
  place_pin -pin_name core_clk -layer M5 -location {2 62.64} -force_to_die_boundary
}
