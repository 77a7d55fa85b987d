# ----------------------------------------------------------------------------
# macros.tcl  slice macros in the north band
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc macros_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Each group of four is two facing pairs: the pin edges of a pair look into
# a shared channel of rows, and the pairs stand back to back, one halo each.
# From west to east the orientations are MY, R0, MY, R0.
proc place_group { names west_edge } {
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set halo    $::env(MACRO_ROWS_HALO_X)
  set channel $::env(MACRO_CHANNEL_UM)
  set x       $west_edge
  set index   0
  foreach name $names {
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]
    # The top edge meets the core's, with the pins on the 48 nm M4 grid.
    set y [expr { floor(([um [$core yMax]] - $height) / 0.048) * 0.048 }]
    set x [expr { round($x / 0.054) * 0.054 }]
    set orientation [expr { $index % 2 == 0 ? "MY" : "R0" }]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set gap [expr { $index % 2 == 0 ? $channel : 2 * $halo }]
    set x [expr { $x + $width + $gap }]
    incr index
  }
}

proc group_width { names } {
  set width 0.0
  foreach name $names {
    set width [expr { $width + [um [[[[ord::get_db_block] findInst $name] getMaster] getWidth]] }]
  }
  return [expr { $width + 2 * $::env(MACRO_CHANNEL_UM) + 2 * $::env(MACRO_ROWS_HALO_X) }]
}

# ============================================================================
# Warp table west of the link pins, chunk queue east of them
# ============================================================================
set table  [macros_of fakeregfile_128x64]
set queue  [macros_of fakeregfile_64x64]
if { [llength $table] != 4 || [llength $queue] != 4 } {
  error "expected 4 + 4 macros, found [llength $table] + [llength $queue]"
}

set middle   [expr { ([um [$core xMin]] + [um [$core xMax]]) / 2 }]
set link_gap $::env(MACRO_LINK_GAP_UM)
set table_west [expr { $middle - $link_gap - [group_width $table] }]
set queue_west [expr { $middle + $link_gap }]
if { $table_west < [um [$core xMin]] || $queue_west + [group_width $queue] > [um [$core xMax]] } {
  error "the north band is too narrow for the macros"
}
place_group $table $table_west
place_group $queue $queue_west

# ============================================================================
# M5 kept off the pin edges
# ============================================================================
source $::env(LAYOUT_SCRIPTS)/macro_edges.tcl
foreach name [concat $table $queue] {
  block_pin_edge [$block findInst $name]
}

foreach name [concat $table $queue] {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts [format "Macro %-40s %-20s %-3s at %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
