# ----------------------------------------------------------------------------
# route_repair.tcl  repair on the global routes' parasitics
# ----------------------------------------------------------------------------
# The stock step's own repair is skipped (SKIP_INCREMENTAL_REPAIR), since it
# would repair hold under the slow corner's derates at both corners.
source $::env(LAYOUT_SCRIPTS)/repair_corners.tcl
read_constraints slow
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_at_corners
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
