# ----------------------------------------------------------------------------
# routing_layer_setting.tcl  case with the slice routed up to M7
# ----------------------------------------------------------------------------
# The slice is set to route on M7, above its top layer M6.
# stage: floorplan
# expect: routing_layer_setting
# settings: MAX_ROUTING_LAYER=M7
