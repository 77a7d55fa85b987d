# ----------------------------------------------------------------------------
# final_timing.tcl  routed design at one corner, extracted
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, with the level's constraints
# read afresh, the corner's derates and the wires extracted.
set corner $::env(TIMING_CORNER)
set libraries [dict get [list \
  slow    $::env(SLOW_LIB_FILES) \
  typical $::env(TYPICAL_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built  1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/final_$corner.spef
read_spef  $::env(OBJECTS_DIR)/final_$corner.spef

set report $::env(LAYOUT_REPORT)
set channel [open $report w]
puts $channel "Routed $::env(DESIGN_NAME), $corner corner, func constraints, extracted"
close $channel
report_worst_slack -max -digits 1                                    >> $report
report_tns -max -digits 1                                            >> $report
report_worst_slack -min -digits 1                                    >> $report
report_tns -min -digits 1                                            >> $report
report_clock_skew                                                    >> $report
report_clock_latency                                                 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1  >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1  >> $report
