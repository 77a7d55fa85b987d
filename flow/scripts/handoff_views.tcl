# ----------------------------------------------------------------------------
# handoff_views.tcl  one corner's hand-off Liberty, SPEF and LEF
# ----------------------------------------------------------------------------
set corner $::env(HANDOFF_CORNER)
set libraries [dict get [list \
  slow    $::env(SLOW_LIB_FILES) \
  typical $::env(TYPICAL_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints with the grade's derates kept. The model writer takes them
# into the input checks, and writes clock-to-output arcs at nominal delays.
set ::env(SIGNOFF_ROLE) $corner
set ::env(TIMING_VIEW)  1
set ::clock_tree_built  1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_spef  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef

# views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
}
