# ----------------------------------------------------------------------------
# core_size.tcl  slice core from the starting utilization
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/scan_cells.tcl

proc master_area { master } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
}

# ============================================================================
# Cell and macro area after the scan swap
# ============================================================================
set db            [ord::get_db]
set block         [ord::get_db_block]
set synchronizers [synchronizer_instance_names]
set cell_area  0.0
set swap_area  0.0
set macro_area 0.0
set cell_count 0
set swap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  incr cell_count
  set twin [scan_twin [$master getName]]
  if { $twin != "" && ![is_synchronizer_flop [$inst getName] $synchronizers] } {
    set twin_master [$db findMaster $twin]
    set swap_area [expr { $swap_area + [master_area $twin_master] - [master_area $master] }]
    incr swap_count
  }
}

# ============================================================================
# Core outline
# ============================================================================
set units [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $units }]
set row_height [expr { double([$site getHeight]) / $units }]
set tap_area   [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

# Taps are counted as the kit's tapcell places them: an endcap at each row
# end and a checkerboard of taps every 25 um. The row count is kept at 4
# modulo 8, which puts the M4 pins of a slice mirrored in y at the top on the
# top's M4 tracks.
set south_pins 0
foreach bterm [$block getBTerms] {
  if { [string match obs_* [$bterm getName]] } {
    incr south_pins
  }
}
set pin_width [expr { $south_pins * $::env(PIN_EDGE_PITCH) + 4.0 }]

set target   $::env(STARTING_UTILIZATION)
set aspect   $::env(CORE_ASPECT)
set tap_area_total 0.0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set core_area [expr { ($cell_area + $swap_area + $macro_area + $tap_area_total) / $target }]
  set width [expr { sqrt($core_area / $aspect) }]
  if { $width < $pin_width } {
    set width $pin_width
  }
  set width  [expr { round($width / $site_width) * $site_width }]
  set rows   [expr { 8 * round(($core_area / $width / $row_height - 4) / 8.0) + 4 }]
  set height [expr { $rows * $row_height }]
  set taps_per_row [expr { 2 + ceil($width / 50.0) }]
  set tap_area_total [expr { $rows * $taps_per_row * $tap_area }]
}
set utilization [expr { ($cell_area + $swap_area + $macro_area + $tap_area_total) / ($width * $height) }]

set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

puts "Core size from the starting utilization"
puts [format "  %-32s %10d" "standard cells" $cell_count]
puts [format "  %-32s %10d" "flops to swap for scan twins" $swap_count]
puts [format "  %-32s %10.1f um2" "cell area as synthesized" $cell_area]
puts [format "  %-32s %10.1f um2" "added by the scan swap" $swap_area]
puts [format "  %-32s %10.1f um2" "macro area" $macro_area]
puts [format "  %-32s %10.1f um2" "tap area, estimated" $tap_area_total]
puts [format "  %-32s %10d" "south edge pins" $south_pins]
puts [format "  %-32s %10.3f um" "south edge needed by pins" $pin_width]
puts [format "  %-32s %10.3f x %.3f um" "core" $width $height]
puts [format "  %-32s %10.4f" "aspect, height over width" [expr { $height / $width }]]
puts [format "  %-32s %10.4f (target %.2f)" "starting utilization" $utilization $target]
puts "  CORE_AREA $::env(CORE_AREA)"
puts "  DIE_AREA  $::env(DIE_AREA)"
