# ----------------------------------------------------------------------------
# low_utilization.tcl  case with the core sized for 50%
# ----------------------------------------------------------------------------
# The core is sized for 50% instead of the starting 58%.
# stage: floorplan
# expect: starting_utilization
set case_utilization 0.50
