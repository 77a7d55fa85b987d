# ----------------------------------------------------------------------------
# bumps.tcl  M9 patches that stand in for the chip's bumps
# ----------------------------------------------------------------------------
# Each rail gets a square patch on its M9 straps on a grid of
# TOP_BUMP_PITCH_UM, the ground grid shifted by half a pitch in both
# directions from the supply grid. A patch sits on the strap nearest to its
# grid point and keeps inside the core. The patches' middles are written out
# as the feed points of the drop analysis.
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set layer  [$tech findLayer M9]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set pitch  $::env(TOP_BUMP_PITCH_UM)
set half   [expr { $::env(TOP_BUMP_SIZE_UM) / 2.0 }]

# M9 shapes of a net, as boxes in database units
proc m9_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc near_any { boxes x0 y0 x1 y1 gap } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 < $x1 + $gap && $bx1 > $x0 - $gap && $by0 < $y1 + $gap && $by1 > $y0 - $gap } {
      return 1
    }
  }
  return 0
}

proc straps_of { net layer } {
  set middles {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $layer && ![$box isVia] && [$box getDY] > [$box getDX] } {
        lappend middles [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  return [lsort -integer -unique $middles]
}

set sources [open $::env(REPORTS_DIR)/power_sources.txt w]
puts $sources "# net layer x y (um): middles of the M9 patches"
# A patch that would come within a micron of the other rail's M9, where
# the grid puts it off the regular pitch, is left out.
set gap [expr { round(1.0 * $units) }]
foreach {net_name shift other_name} {VDD 0.0 VSS VSS 0.5 VDD} {
  set net    [$block findNet $net_name]
  set others [m9_boxes [$block findNet $other_name] $layer]
  set skipped 0
  set straps [straps_of $net $layer]
  if { [llength $straps] == 0 } {
    error "bumps: $net_name has no M9 straps"
  }
  set swire [lindex [$net getSWires] 0]
  set count 0
  set used  {}
  # The columns start a pitch further west, where a patch fits, so that the
  # ground grid is fed beside the drain buffer at the west edge too.
  set x0 [expr { [$core xMin] / double($units) + ($shift - 0.5) * $pitch }]
  set y0 [expr { [$core yMin] / double($units) + ($shift + 0.5) * $pitch }]
  for { set x $x0 } { $x + $half < [$core xMax] / double($units) } { set x [expr { $x + $pitch }] } {
    set strap [lindex $straps 0]
    foreach middle $straps {
      if { abs($middle - $x * $units) < abs($strap - $x * $units) } {
        set strap $middle
      }
    }
    set strap_x [expr { double($strap) / $units }]
    if { $strap_x - $half < [$core xMin] / double($units) || $strap_x + $half > [$core xMax] / double($units) } {
      continue
    }
    if { [lsearch -exact $used $strap] >= 0 } {
      continue
    }
    lappend used $strap
    for { set y $y0 } { $y + $half < [$core yMax] / double($units) } { set y [expr { $y + $pitch }] } {
      set x0_box [expr { round(($strap_x - $half) * $units) }]
      set y0_box [expr { round(($y - $half) * $units) }]
      set x1_box [expr { round(($strap_x + $half) * $units) }]
      set y1_box [expr { round(($y + $half) * $units) }]
      if { [near_any $others $x0_box $y0_box $x1_box $y1_box $gap] } {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire $layer $x0_box $y0_box $x1_box $y1_box STRIPE
      puts $sources [format "%s M9 %.3f %.3f" $net_name $strap_x $y]
      incr count
    }
  }
  puts [format "Bumps of %s: %d patches of %.1f um on a %.1f um grid, %d left out" $net_name $count \
    $::env(TOP_BUMP_SIZE_UM) $pitch $skipped]
}
close $sources
