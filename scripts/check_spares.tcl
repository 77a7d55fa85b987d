# ----------------------------------------------------------------------------
# check_spares.tcl  spare cell islands against the plan
# ----------------------------------------------------------------------------
# Sourced by check_floorplan.tcl on a level's final layout.

# An island holds at least two flops, and its cells lie together.
set least_island_flops 2
set island_spread_um   6.0

# ============================================================================
# Plan
# ============================================================================
set plan_ready 1
foreach name {SPARE_MIX SPARE_ISLANDS SPARE_REACH_UM SPARE_AREA_SHARE SPARE_TIE_CELL} {
  if { [setting $name] == "(unset)" } {
    record 0 spare_plan "$name is not set"
    set plan_ready 0
  }
}
if { !$plan_ready } {
  return
}
set planned_kinds [dict create]
foreach entry [setting SPARE_MIX] {
  lassign [split $entry :] master_name count
  regsub {_ASAP7_75t_.*$} $master_name {} kind
  dict set planned_kinds $kind [list $master_name $count]
}
set tie_master [setting SPARE_TIE_CELL]

# ============================================================================
# Spares by island
# ============================================================================
# A spare is named spare_ISLAND_KIND_N, and its island's tie cells
# spare_ISLAND_TIE_N.
set islands [dict create]
set spares {}
set ties {}
set misnamed {}
set spare_area 0.0
set other_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set name [$inst getName]
  if { [string match spare_* $name] } {
    if { ![regexp {^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$} $name match island kind number] } {
      lappend misnamed $name
      continue
    }
    set spare_area [expr { $spare_area + $area }]
    if { $kind == "TIE" } {
      lappend ties $inst
      if { $master_name != $tie_master } {
        lappend misnamed "$name ($master_name)"
      }
      continue
    }
    lappend spares $inst
    dict lappend islands $island $inst
    continue
  }
  if { [$master isBlock] || [$master getType] != "CORE"
       || [regexp {^(TAP|FILL|DECAP)} $master_name] } {
    continue
  }
  set other_area [expr { $other_area + $area }]
  if { ![is_repeater $master_name] && ![regexp {^(ICG|TIE)} $master_name] } {
    set box [$inst getBBox]
    lappend logic [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
}

# ============================================================================
# Count by island and kind
# ============================================================================
set mix_faults {}
dict for {island members} $islands {
  set found [dict create]
  foreach inst $members {
    regexp {^spare_\d+_([A-Za-z0-9]+)_\d+$} [$inst getName] match kind
    dict incr found $kind
    set master_name [[$inst getMaster] getName]
    if { ![dict exists $planned_kinds $kind] || [lindex [dict get $planned_kinds $kind] 0] != $master_name } {
      lappend mix_faults "[$inst getName] is a $master_name"
    }
    if { [string match *_SL $master_name] } {
      lappend mix_faults "[$inst getName] is SLVT"
    }
  }
  dict for {kind planned} $planned_kinds {
    set count [expr { [dict exists $found $kind] ? [dict get $found $kind] : 0 }]
    if { $count != [lindex $planned 1] } {
      lappend mix_faults "island $island holds $count $kind of [lindex $planned 1]"
    }
  }
}
set spare_flops 0
set island_flops [dict create]
foreach inst $spares {
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    incr spare_flops
    regexp {^spare_(\d+)_} [$inst getName] match island
    dict incr island_flops $island
  }
}
dict for {island members} $islands {
  set flops [expr { [dict exists $island_flops $island] ? [dict get $island_flops $island] : 0 }]
  if { $flops < $least_island_flops } {
    lappend mix_faults "island $island holds $flops flops, fewer than $least_island_flops"
  }
}
record [expr { [dict size $islands] == [setting SPARE_ISLANDS] }] spare_islands \
  "[dict size $islands] islands, plan [setting SPARE_ISLANDS]"
record [expr { [llength $mix_faults] == 0 && [llength $misnamed] == 0 && [llength $spares] > 0 }] spare_mix \
  "[llength $spares] spares, $spare_flops of them flops, and [llength $ties] tie cells [lrange [concat $misnamed $mix_faults] 0 3]"

# ============================================================================
# Reach
# ============================================================================
# An island stands at the mean of its spares' centres; the distance is
# measured in x plus y from the centre of each register and logic gate.
set centres {}
set widest_spread 0.0
set widest_cell none
dict for {island members} $islands {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
    set sum_y [expr { $sum_y + [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
  }
  set centre_x [expr { $sum_x / [llength $members] }]
  set centre_y [expr { $sum_y / [llength $members] }]
  lappend centres [list $centre_x $centre_y]
  foreach inst $members {
    set box [$inst getBBox]
    set offset [expr { abs([um [expr { ([$box xMin] + [$box xMax]) / 2 }]] - $centre_x)
                       + abs([um [expr { ([$box yMin] + [$box yMax]) / 2 }]] - $centre_y) }]
    if { $offset > $widest_spread } {
      set widest_spread $offset
      set widest_cell [$inst getName]
    }
  }
}
record [expr { $widest_spread <= $island_spread_um }] spare_spread \
  [format "farthest spare %.1f um from its island's centre (%s), limit %.1f um" \
    $widest_spread $widest_cell $island_spread_um]
set farthest 0.0
set farthest_at {0 0}
if { [llength $centres] > 0 } {
  foreach point $logic {
    lassign $point x y
    set nearest 1e9
    foreach centre $centres {
      set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
      if { $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $farthest } {
      set farthest $nearest
      set farthest_at $point
    }
  }
} else {
  set farthest 1e9
}
record [expr { [llength $logic] > 0 && $farthest <= [setting SPARE_REACH_UM] }] spare_reach \
  [format "%d registers and logic gates, farthest %.1f um from an island at (%.1f, %.1f), limit %s um" \
    [llength $logic] $farthest {*}$farthest_at [setting SPARE_REACH_UM]]

# ============================================================================
# Area
# ============================================================================
set share [expr { $other_area > 0 ? $spare_area / $other_area : 1.0 }]
record [expr { $other_area > 0 && $share <= [setting SPARE_AREA_SHARE] }] spare_area \
  [format "%.1f um2 of spares and tie cells against %.1f um2 of other cells, %.2f%%, limit %.1f%%" \
    $spare_area $other_area [expr { 100 * $share }] [expr { 100 * [setting SPARE_AREA_SHARE] }]]

# ============================================================================
# Ties and open outputs
# ============================================================================
# Every input of a spare must be on a net that a tie cell alone drives, and
# no output of a spare may reach a pin or a port.
proc tie_driven { net } {
  global tie_master
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set drivers 0
  set tie 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
      set tie [expr { [[[$iterm getInst] getMaster] getName] == $tie_master }]
    }
  }
  return [expr { $drivers == 1 && $tie }]
}

set tie_faults {}
set load_faults {}
set inputs 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      incr inputs
      if { ![tie_driven $net] } {
        lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] on [expr { $net == "NULL" ? "no net" : [$net getName] }]"
      }
    } elseif { [$iterm isOutputSignal] && $net != "NULL" } {
      set loads [expr { [llength [$net getBTerms]] + [llength [$net getITerms]] - 1 }]
      if { $loads > 0 } {
        lappend load_faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
record [expr { [llength $tie_faults] == 0 && $inputs > 0 }] spare_ties \
  "$inputs spare inputs, [llength $tie_faults] not on a tie net [lrange $tie_faults 0 2]"
record [expr { [llength $load_faults] == 0 }] spare_outputs \
  "[llength $load_faults] spare outputs drive a load [lrange $load_faults 0 2]"

# ============================================================================
# Supplies
# ============================================================================
set unpowered {}
foreach inst [concat $spares $ties] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
record [expr { [llength $unpowered] == 0 }] spare_supply \
  "[llength $unpowered] supply pins of spares and tie cells off their supply net [lrange $unpowered 0 2]"
