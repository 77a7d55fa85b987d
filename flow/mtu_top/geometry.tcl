# ----------------------------------------------------------------------------
# geometry.tcl  top outline from the slice's and macros' sizes
# ----------------------------------------------------------------------------
# Sizes in um, die origin at 0 0, from west to east: port strip, drain-buffer
# column (MY), macro channel, drain-buffer column (R0), column gap, slices 0
# and 2, slice channel, slices 1 and 3, edge channel. From south to north:
# edge channel, slices 0 and 1 (R0), spine, slices 2 and 3 (MX), edge channel.
proc top_geometry { } {
  set db    [ord::get_db]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set slice [$db findMaster mtu_slice]
  set macro [$db findMaster fakeregfile_128x64]
  if { $slice == "NULL" || $macro == "NULL" } {
    error "top_geometry: the slice or the drain-buffer macro has no LEF"
  }
  set slice_width  [expr { double([$slice getWidth]) / $units }]
  set slice_height [expr { double([$slice getHeight]) / $units }]
  set macro_width  [expr { double([$macro getWidth]) / $units }]
  set macro_height [expr { double([$macro getHeight]) / $units }]

  set margin  $::env(CORE_MARGIN_UM)
  set halo    $::env(MACRO_ROWS_HALO_X)
  set edge    $::env(TOP_EDGE_CHANNEL_UM)
  set between $::env(TOP_SLICE_CHANNEL_UM)

  # x grid of 432 nm keeps sites and M3 to M5 tracks; y grid of 2.16 um
  # keeps rows and M4 tracks.
  set x_grid 0.432
  set y_grid 2.16

  set column_west [expr { ceil(($margin + $::env(TOP_PORT_STRIP_UM)) / $x_grid) * $x_grid }]
  set column_east [expr { ceil(($column_west + $macro_width + $::env(TOP_MACRO_CHANNEL_UM)) / $x_grid) * $x_grid }]
  set slice_west  [expr { ceil(($column_east + $macro_width + $::env(TOP_COLUMN_GAP_UM)) / $x_grid) * $x_grid }]
  set slice_east  [expr { ceil(($slice_west + $slice_width + $between) / $x_grid) * $x_grid }]
  set die_width   [expr { ceil(($slice_east + $slice_width + $edge) / $x_grid) * $x_grid }]

  set lower  [expr { ceil($edge / $y_grid) * $y_grid }]
  set spine  [expr { max($::env(TOP_SPINE_LEAST_UM), \
    $die_width * $::env(CORE_ASPECT) - 2 * $slice_height - 2 * $lower) }]
  set upper  [expr { ceil(($lower + $slice_height + $spine) / $y_grid) * $y_grid }]
  set die_height [expr { ceil(($upper + $slice_height + $edge) / $y_grid) * $y_grid }]

  # drain buffer: four macros a column, centred on the spine, each on the
  # 48 nm grid that puts its M4 pins on tracks
  set step    [expr { ceil(($macro_height + 2 * $halo) / 0.048) * 0.048 }]
  set stack   [expr { 3 * $step + $macro_height }]
  set middle  [expr { ($lower + $slice_height + $upper) / 2 }]
  set stack_y [expr { floor(($middle - $stack / 2) / 0.048) * 0.048 }]
  set macro_y {}
  for { set index 0 } { $index < 4 } { incr index } {
    lappend macro_y [expr { $stack_y + $index * $step }]
  }

  return [dict create \
    die          [list 0 0 $die_width $die_height] \
    core         [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]] \
    slices       [list [list $slice_west $lower R0] [list $slice_east $lower R0] \
                       [list $slice_west $upper MX] [list $slice_east $upper MX]] \
    columns      [list [list $column_west MY] [list $column_east R0]] \
    macro_y      $macro_y \
    spine        [list [expr { $lower + $slice_height }] $upper] \
    slice_size   [list $slice_width $slice_height]]
}
