# ----------------------------------------------------------------------------
# macros.tcl  slices and drain-buffer macros of the top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/geometry.tcl

set block    [ord::get_db_block]
set geometry [top_geometry]

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_fixed { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# ============================================================================
# Slices 0 and 1 below the spine in R0, 2 and 3 above it in MX
# ============================================================================
set slices [instances_of mtu_slice]
if { [llength $slices] != 4 } {
  error "expected 4 slices, found [llength $slices]"
}
foreach name $slices position [dict get $geometry slices] {
  place_fixed $name {*}$position
}

# ============================================================================
# Drain buffer: two columns of four, pins facing the channel between them
# ============================================================================
# The first four macros by name (bank 0) form the west column.
set macros [instances_of fakeregfile_128x64]
if { [llength $macros] != 8 } {
  error "expected 8 drain-buffer macros, found [llength $macros]"
}
foreach column [dict get $geometry columns] first {0 4} {
  lassign $column x orientation
  foreach name [lrange $macros $first [expr { $first + 3 }]] y [dict get $geometry macro_y] {
    place_fixed $name $x $y $orientation
  }
}

source $::env(LAYOUT_SCRIPTS)/macro_edges.tcl
foreach name $macros {
  block_pin_edge [$block findInst $name]
}

foreach name [concat $slices $macros] {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set units [$block getDbUnitsPerMicron]
  puts [format "Macro %-48s %-20s %-3s at %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }]]
}
