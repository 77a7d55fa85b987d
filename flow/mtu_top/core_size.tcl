# ----------------------------------------------------------------------------
# core_size.tcl  top outline from its slices, columns and channels
# ----------------------------------------------------------------------------
source [file dirname [info script]]/geometry.tcl

set geometry [top_geometry]
set ::env(DIE_AREA)  [join [lmap value [dict get $geometry die]  { format %.3f $value }]]
set ::env(CORE_AREA) [join [lmap value [dict get $geometry core] { format %.3f $value }]]

# ============================================================================
# Utilization of the outline
# ============================================================================
# The outline follows from the slices and the channels, so the utilization
# is a result here and is reported, not aimed at.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area  0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    set block_area [expr { $block_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
lassign [dict get $geometry core] x0 y0 x1 y1
set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
lassign [dict get $geometry die] dx0 dy0 die_width die_height

puts "Top outline from the slices"
puts [format "  %-32s %10.3f x %.3f um" "slice" {*}[dict get $geometry slice_size]]
puts [format "  %-32s %10.3f x %.3f um" "die" $die_width $die_height]
puts [format "  %-32s %10.4f" "aspect, height over width" [expr { $die_height / $die_width }]]
puts [format "  %-32s %10.3f to %.3f um" "spine" {*}[dict get $geometry spine]]
puts [format "  %-32s %10.1f um2" "cell area as synthesized" $cell_area]
puts [format "  %-32s %10.1f um2" "slice and macro area" $block_area]
puts [format "  %-32s %10.4f" "utilization before taps" [expr { ($cell_area + $block_area) / $core_area }]]
puts "  CORE_AREA $::env(CORE_AREA)"
puts "  DIE_AREA  $::env(DIE_AREA)"
