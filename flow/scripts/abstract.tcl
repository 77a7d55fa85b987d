# ----------------------------------------------------------------------------
# abstract.tcl  routed block's LEF and one corner's Liberty
# ----------------------------------------------------------------------------
# One corner is loaded in each session, since a session with several gives
# the fast view the slow corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get [list \
  slow    $::env(SLOW_LIB_FILES) \
  typical $::env(TYPICAL_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The view is written without the ports' driving cell, which would be counted
# into every arc, and without derates, which the level above applies to the
# block as a whole. The clocks are propagated through the built trees.
set ::env(SIGNOFF_ROLE) $corner
set ::env(TIMING_VIEW)  1
set ::clock_tree_built  1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/abstract_$corner.spef
read_spef  $::env(OBJECTS_DIR)/abstract_$corner.spef

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
