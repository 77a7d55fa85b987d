# ----------------------------------------------------------------------------
# place_report.tcl  placed design at the slow corner
# ----------------------------------------------------------------------------
# The slow corner is timed alone, as sign-off does, with the constraints of
# the level read afresh.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db  $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source   $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(LAYOUT_REPORT)
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]

proc area_of { inst } {
  set master [$inst getMaster]
  set units  [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
}

# ============================================================================
# Cells and utilization
# ============================================================================
array set count {macros 0 taps 0 scan_flops 0 plain_flops 0 buffers 0 logic 0}
array set area  {macros 0.0 taps 0.0 cells 0.0}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    incr count(macros)
    set area(macros) [expr { $area(macros) + [area_of $inst] }]
    continue
  }
  if { [string match TAPCELL* $master_name] } {
    incr count(taps)
    set area(taps) [expr { $area(taps) + [area_of $inst] }]
    continue
  }
  switch -regexp -- $master_name {
    {^SDFH}     { incr count(scan_flops) }
    {^DFF}      { incr count(plain_flops) }
    {^(BUF|HB)} { incr count(buffers) }
    default     { incr count(logic) }
  }
  set area(cells) [expr { $area(cells) + [area_of $inst] }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
set utilization [expr { ($area(cells) + $area(taps) + $area(macros)) / $core_area }]

set channel [open $report w]
puts $channel "Placed $::env(DESIGN_NAME), slow corner"
puts $channel ""
puts $channel [format "%-28s %10s" "instances" [llength [$block getInsts]]]
foreach name {logic buffers scan_flops plain_flops taps macros} {
  puts $channel [format "%-28s %10d" $name $count($name)]
}
puts $channel [format "%-28s %10.1f um2" "cell area" $area(cells)]
puts $channel [format "%-28s %10.1f um2" "tap area" $area(taps)]
puts $channel [format "%-28s %10.1f um2" "macro area" $area(macros)]
puts $channel [format "%-28s %10.1f um2" "core area" $core_area]
puts $channel [format "%-28s %10.1f %%" "utilization" [expr { 100 * $utilization }]]
puts $channel ""
close $channel

# ============================================================================
# Setup
# ============================================================================
report_worst_slack -max -digits 1                                   >> $report
report_wns -digits 1                                                >> $report
report_tns -digits 1                                                >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end                                                       >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                               >> $report
