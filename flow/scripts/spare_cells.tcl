# ----------------------------------------------------------------------------
# spare_cells.tcl  spare cell islands after global placement
# ----------------------------------------------------------------------------
foreach name {SPARE_MIX SPARE_PITCH_UM SPARE_ORIGIN_UM SPARE_BLOCK_HALO_UM
              SPARE_REACH_UM SPARE_PLAN_REACH_UM SPARE_TIE_CELL SPARE_TIE_FANOUT} {
  if { ![info exists ::env($name)] } {
    error "spare_cells: $name is not set"
  }
}

# Hooks run inside a procedure, so what the procedures below share is global.
global spare_block spare_db spare_units spare_obstacles spare_core

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_units [$spare_block getDbUnitsPerMicron]

proc spare_um { value } {
  global spare_units
  return [expr { double($value) / $spare_units }]
}

proc spare_master { name } {
  global spare_db
  set master [$spare_db findMaster $name]
  if { $master == "NULL" } {
    error "spare_cells: no master $name"
  }
  return $master
}

# Registers and logic gates, which the islands must reach
proc spare_is_logic { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    return 0
  }
  return [expr { ![regexp {^(BUF|INV|HB|CKINV|CLKBUF|ICG|TIE|TAP|FILL|DECAP)} [$master getName]] }]
}

# ============================================================================
# Obstacles and logic
# ============================================================================
set core     [$spare_block getCoreArea]
set core_x0  [spare_um [$core xMin]]
set core_y0  [spare_um [$core yMin]]
set core_x1  [spare_um [$core xMax]]
set core_y1  [spare_um [$core yMax]]
set spare_core [list $core_x0 $core_y0 $core_x1 $core_y1]
set halo     $::env(SPARE_BLOCK_HALO_UM)
set reach    $::env(SPARE_REACH_UM)
set aim      $::env(SPARE_PLAN_REACH_UM)

set spare_obstacles {}
set logic {}
foreach inst [$spare_block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend spare_obstacles [list [expr { [spare_um [$box xMin]] - $halo }] [expr { [spare_um [$box yMin]] - $halo }] \
                            [expr { [spare_um [$box xMax]] + $halo }] [expr { [spare_um [$box yMax]] + $halo }]]
  } elseif { [spare_is_logic $inst] } {
    lappend logic [list [spare_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                        [spare_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend spare_obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# A site inside an obstacle moves to the obstacle's nearest edge within the
# core; the result is "" where it cannot leave the obstacles.
proc spare_leave_obstacles { x y } {
  global spare_obstacles spare_core
  lassign $spare_core core_x0 core_y0 core_x1 core_y1
  for { set round 0 } { $round < 6 } { incr round } {
    set inside ""
    foreach box $spare_obstacles {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set inside $box
        break
      }
    }
    if { $inside == "" } {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set best ""
    foreach move [list [list [expr { $x0 - $x }] 0] [list [expr { $x1 - $x }] 0] \
                       [list 0 [expr { $y0 - $y }]] [list 0 [expr { $y1 - $y }]]] {
      lassign $move dx dy
      set nx [expr { $x + $dx }]
      set ny [expr { $y + $dy }]
      if { $nx <= $core_x0 || $nx >= $core_x1 || $ny <= $core_y0 || $ny >= $core_y1 } {
        continue
      }
      if { $best == "" || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1]) } {
        set best $move
      }
    }
    if { $best == "" } {
      return ""
    }
    set x [expr { $x + [lindex $best 0] }]
    set y [expr { $y + [lindex $best 1] }]
  }
  return ""
}

# Global placement leaves a few gates over the blocks, which legalization
# moves to the nearest rows, so they count at the block's nearest edge.
set placed {}
foreach point $logic {
  set moved [spare_leave_obstacles {*}$point]
  if { $moved != "" } {
    lappend placed $moved
  }
}
set logic $placed

# ============================================================================
# Island sites
# ============================================================================
# Sites lie on a staggered grid: rows a pitch apart, sites along a row one
# pitch apart, every other row shifted by half a site pitch. A site beyond
# the core is pulled onto it, and one inside a block moves out to its edge
# if that is no farther than a row pitch.
lassign $::env(SPARE_PITCH_UM) pitch_x pitch_y
lassign $::env(SPARE_ORIGIN_UM) origin_x origin_y
set inset 1.5
set limit [expr { min($pitch_x, $pitch_y) }]

set sites {}
for { set row -3 } { $core_y0 + $origin_y + $row * $pitch_y < $core_y1 + $pitch_y } { incr row } {
  set y [expr { $core_y0 + $origin_y + $row * $pitch_y }]
  set shift [expr { ($row % 2) ? $pitch_x / 2.0 : 0.0 }]
  for { set column -3 } { $core_x0 + $origin_x + $shift + $column * $pitch_x < $core_x1 + $pitch_x } { incr column } {
    set x [expr { $core_x0 + $origin_x + $shift + $column * $pitch_x }]
    set px [expr { min(max($x, $core_x0 + $inset), $core_x1 - $inset) }]
    set py [expr { min(max($y, $core_y0 + $inset), $core_y1 - $inset) }]
    set place [spare_leave_obstacles $px $py]
    if { $place == "" } {
      continue
    }
    lassign $place sx sy
    set moved [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $sx == $px && $sy == $py } {
      set kind [expr { $moved < 1e-6 ? "grid" : "edge" }]
    } else {
      set kind block
    }
    if { $moved <= $limit } {
      lappend sites [list $moved $sx $sy $kind]
    }
  }
}

# Sites on the grid come first; a moved site is dropped within a row pitch
# of one already taken, a site on the grid within half of one.
set taken {}
foreach site [lsort -real -index 0 [lsort -real -index 1 [lsort -real -index 2 $sites]]] {
  lassign $site moved sx sy kind
  set spacing [expr { $moved < 1e-6 ? $limit / 2.0 : $limit }]
  set near 0
  foreach other $taken {
    if { abs($sx - [lindex $other 0]) + abs($sy - [lindex $other 1]) < $spacing } {
      set near 1
      break
    }
  }
  if { !$near } {
    lappend taken [list $sx $sy $kind]
  }
}

# A site keeps its island only where a register or logic gate lies within reach.
set islands {}
set kinds [dict create grid 0 edge 0 block 0]
foreach site [lsort -real -index 0 [lsort -real -index 1 $taken]] {
  lassign $site sx sy kind
  foreach point $logic {
    if { abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1]) <= $reach } {
      lappend islands [list $sx $sy]
      dict incr kinds $kind
      break
    }
  }
}
puts "Spare cells: islands on grid sites [dict get $kinds grid], pulled onto the core's edge\
 [dict get $kinds edge], moved out of a block [dict get $kinds block]"

set worst 0.0
set worst_at {}
foreach point $logic {
  lassign $point lx ly
  set nearest 1e9
  foreach island $islands {
    set distance [expr { abs($lx - [lindex $island 0]) + abs($ly - [lindex $island 1]) }]
    if { $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_at $point
  }
}
puts [format "Spare cells: %d sites, %d islands, %d registers and logic gates, farthest %.1f um at (%.1f, %.1f)" \
  [llength $sites] [llength $islands] [llength $logic] $worst {*}$worst_at]
if { $worst > $aim } {
  error "spare_cells: a register or logic gate lies [format %.1f $worst] um from the nearest island, more than $aim"
}

# ============================================================================
# Islands
# ============================================================================
# Each island is packed in rows about 3 um wide around its site, and
# legalized with the rest. Every input is tied low. Logic spares and the tie
# cells keep dont_touch; flops don't, since a dont_touch flop stops the tree
# builder.
set tie_master  [spare_master $::env(SPARE_TIE_CELL)]
set tie_output  ""
foreach mterm [$tie_master getMTerms] {
  if { [$mterm getIoType] == "OUTPUT" } {
    set tie_output [$mterm getName]
  }
}
set tie_fanout  $::env(SPARE_TIE_FANOUT)
set row_height  [spare_um [[[lindex [$spare_block getRows] 0] getSite] getHeight]]
set pack_width  3.0

set spare_count 0
set spare_area  0.0
set held_cells  {}
set held_nets   {}
set index 0
foreach island $islands {
  lassign $island sx sy
  set cells {}
  foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] master_name count
    set master [spare_master $master_name]
    regsub {_ASAP7_75t_.*$} $master_name {} kind
    for { set n 0 } { $n < $count } { incr n } {
      set inst [odb::dbInst_create $spare_block $master "spare_${index}_${kind}_$n"]
      if { $inst == "NULL" } {
        error "spare_cells: spare_${index}_${kind}_$n could not be created"
      }
      lappend cells $inst
    }
  }

  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
  }
  set ties [expr { ([llength $inputs] + $tie_fanout - 1) / $tie_fanout }]
  for { set n 0 } { $n < $ties } { incr n } {
    set tie [odb::dbInst_create $spare_block $tie_master "spare_${index}_TIE_$n"]
    set net [odb::dbNet_create $spare_block "spare_${index}_tie_$n"]
    $net setSigType SIGNAL
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs [expr { $n * $tie_fanout }] [expr { ($n + 1) * $tie_fanout - 1 }]] {
      $iterm connect $net
    }
    lappend held_nets $net
    lappend cells $tie
  }

  set x [expr { $sx - $pack_width / 2 }]
  set y [expr { $sy - $row_height }]
  foreach inst $cells {
    set width [spare_um [[$inst getMaster] getWidth]]
    if { $x + $width > $sx + $pack_width / 2 } {
      set x [expr { $sx - $pack_width / 2 }]
      set y [expr { $y + $row_height }]
    }
    $inst setOrient R0
    $inst setLocation [expr { round($x * $spare_units) }] [expr { round($y * $spare_units) }]
    $inst setPlacementStatus PLACED
    set x [expr { $x + $width }]
    set spare_area [expr { $spare_area + $width * [spare_um [[$inst getMaster] getHeight]] }]
    if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      lappend held_cells $inst
    }
  }
  incr spare_count [llength $cells]
  incr index
}
puts [format "Spare cells: %d cells with their tie cells in %d islands, %.1f um2" \
  $spare_count [llength $islands] $spare_area]

# The grid's supply rules skip dont_touch cells, so the islands are joined
# to the supplies first.
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
