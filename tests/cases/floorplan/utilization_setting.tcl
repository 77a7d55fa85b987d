# ----------------------------------------------------------------------------
# utilization_setting.tcl  case with a starting utilization of 65%
# ----------------------------------------------------------------------------
# The flow is set to a starting utilization other than 58%.
# stage: floorplan
# expect: utilization_setting
# settings: STARTING_UTILIZATION=0.65
