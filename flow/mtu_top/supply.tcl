# ----------------------------------------------------------------------------
# supply.tcl  via stacks, supply pins and feed points of the top
# ----------------------------------------------------------------------------
# The flow sources this file inside a procedure, and the procedures below
# share these names.
global block tech units layer supply_nets via_m6 via_m7 via_m8 via_m6s via_m7s via_m8s \
  pin_half_x pin_half_y pin_shift bar_half bar_pitch v6_half mesh_gap feed_points pin_stacks

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
foreach name {M6 V6 M7 V7 M8 V8 M9} {
  set layer($name) [$tech findLayer $name]
}
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]

proc dbu { microns } {
  return [expr { round($microns * $::units) }]
}

# ============================================================================
# Via arrays
# ============================================================================
# Cuts of V6 and V7 stand 46 nm apart and those of V8 60 nm, above the
# kit's 45 and 57 nm. A V6 array fills its 0.288 um strap with 11 nm of M6
# on either side. M7 bars are an odd number of tracks wide, 0.544 um under
# a landing and 0.608 um under a mesh strap.
proc via_array { name bottom cut top size spacing columns rows bottom_x bottom_y top_x top_y } {
  set via [$::block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set via    [odb::dbVia_create $::block $name]
  set params [odb::new_dbViaParams]
  $params setBottomLayer $::layer($bottom)
  $params setCutLayer    $::layer($cut)
  $params setTopLayer    $::layer($top)
  $params setXCutSize    [dbu $size]
  $params setYCutSize    [dbu $size]
  $params setXCutSpacing [dbu $spacing]
  $params setYCutSpacing [dbu $spacing]
  $params setNumCutCols  $columns
  $params setNumCutRows  $rows
  $params setXBottomEnclosure [dbu $bottom_x]
  $params setYBottomEnclosure [dbu $bottom_y]
  $params setXTopEnclosure    [dbu $top_x]
  $params setYTopEnclosure    [dbu $top_y]
  $via setViaParams $params
  return $via
}

#                         name            layers        size   space  cols rows  enclosures
set via_m6   [via_array  supply_v6_pin   M6 V6 M7      0.032  0.046  7    4     0.022 0.011 0.022 0.011]
set via_m7   [via_array  supply_v7_pin   M7 V7 M8      0.032  0.046  7    20    0.022 0.039 0.022 0.039]
set via_m8   [via_array  supply_v8_pin   M8 V8 M9      0.040  0.060  17   15    0.068 0.076 0.068 0.076]
set via_m6s  [via_array  supply_v6_mesh  M6 V6 M7      0.032  0.046  8    4     0.015 0.011 0.015 0.011]
set via_m7s  [via_array  supply_v7_mesh  M7 V7 M8      0.032  0.046  8    10    0.015 0.033 0.015 0.033]
set via_m8s  [via_array  supply_v8_mesh  M8 V8 M9      0.040  0.060  16   8     0.030 0.030 0.030 0.030]

# ============================================================================
# Shapes of the supply nets
# ============================================================================
proc supply_wire { net } {
  set wires [$net getSWires]
  if { [llength $wires] == 0 } {
    return [odb::dbSWire_create $net ROUTED]
  }
  return [lindex $wires 0]
}

proc boxes_on { net name } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $::layer($name) } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlaps { ax0 ay0 ax1 ay1 bx0 by0 bx1 by1 } {
  expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }
}

# Wires and vias of both nets on the mesh layers are cut back from a region,
# wires keeping the parts that lie outside it.
proc clear_mesh { x0 y0 x1 y1 } {
  foreach net $::supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x0 $y0 $x1 $y1] } {
          continue
        }
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via == "NULL" } {
            set via [$box getTechVia]
          }
          if { $via == "NULL" || [[$via getBottomLayer] getName] != "M8" } {
            continue
          }
          odb::dbSBox_destroy $box
          continue
        }
        set layer [$box getTechLayer]
        if { [$layer getName] != "M8" && [$layer getName] != "M9" } {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if { $bx0 < $x0 } { odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 $type }
        if { $bx1 > $x1 } { odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 $type }
        set cx0 [expr { max($bx0, $x0) }]
        set cx1 [expr { min($bx1, $x1) }]
        if { $by0 < $y0 } { odb::dbSBox_create $swire $layer $cx0 $by0 $cx1 $y0 $type }
        if { $by1 > $y1 } { odb::dbSBox_create $swire $layer $cx0 $y1 $cx1 $by1 $type }
      }
    }
  }
}

# ============================================================================
# Pin stacks
# ============================================================================
# A stack stands on an M6 strap at the point where the check draws a block's
# current and climbs to an M9 landing, 1.776 by 1.592 um, which is a supply
# pin of the top and a feed point. Three M7 bars, each with 28 V6 and 140
# V7 cuts, share one M8 pad of the landing's size, and 255 V8 cuts join the
# pad to the landing. The V7 and V8 arrays are centred on the landing.
#
# The slices' supply pins come in pairs 0.384 um apart, VDD above VSS in
# slices 0 and 1 and below it in the mirrored slices 2 and 3, so that a
# pair's landings cannot both be centred on their pins. Each then stands on
# the side away from its partner, 0.2 um from the other's, and its bars run
# 0.704 um from the pin to the landing's middle. A landing narrower than
# 1.8 um keeps its run beside the other well under the kit's wide-metal
# length, so 0.2 um is enough.
set pin_half_x   [dbu 0.888]
set pin_half_y   [dbu 0.796]
set pin_shift    [dbu 0.704]
set bar_half     [dbu 0.272]
set bar_pitch    [dbu 0.616]
set v6_half      [dbu 0.144]
set mesh_gap     [dbu $::env(TOP_FEED_CLEARANCE_UM)]
set feed_points  {}

# side: 0 centred on the pin, -1 below it, 1 above it
proc pin_stack { net x y side } {
  set swire  [supply_wire $net]
  set middle [expr { $y + $side * $::pin_shift }]
  set y0 [expr { $middle - $::pin_half_y }]
  set y1 [expr { $middle + $::pin_half_y }]
  set bar_y0 [expr { min($y0, $y - $::v6_half) }]
  set bar_y1 [expr { max($y1, $y + $::v6_half) }]
  foreach offset [list [expr { -$::bar_pitch }] 0 $::bar_pitch] {
    set bar_x [expr { $x + $offset }]
    odb::dbSBox_create $swire $::via_m6 $bar_x $y STRIPE
    odb::dbSBox_create $swire $::layer(M7) [expr { $bar_x - $::bar_half }] $bar_y0 \
      [expr { $bar_x + $::bar_half }] $bar_y1 STRIPE
    odb::dbSBox_create $swire $::via_m7 $bar_x $middle STRIPE
  }
  foreach name {M8 M9} {
    odb::dbSBox_create $swire $::layer($name) [expr { $x - $::pin_half_x }] $y0 \
      [expr { $x + $::pin_half_x }] $y1 STRIPE
  }
  odb::dbSBox_create $swire $::via_m8 $x $middle STRIPE
  lappend ::feed_points [list [$net getName] $x $middle]
}

# A column of stacks clears the mesh around its landings. The stacks are
# drawn once every column has been cleared.
set pin_stacks {}
proc stack_column { points } {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set reach [expr { $::pin_shift + $::pin_half_y + $::mesh_gap }]
  clear_mesh \
    [expr { [tcl::mathfunc::min {*}$xs] - $::pin_half_x - $::mesh_gap }] \
    [expr { [tcl::mathfunc::min {*}$ys] - $reach }] \
    [expr { [tcl::mathfunc::max {*}$xs] + $::pin_half_x + $::mesh_gap }] \
    [expr { [tcl::mathfunc::max {*}$ys] + $reach }]
  lappend ::pin_stacks {*}$points
}

# M6 supply pins of an instance, in the top's coordinates, as boxes or as
# their middles
proc instance_pins { inst {what middles} } {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set pins {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [[$inst getITerm $mterm] getNet]
    if { $net == "NULL" } {
      error "supply: [$inst getName]/[$mterm getName] is not connected"
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] != $::layer(M6) } {
          continue
        }
        set x0 [$geometry xMin]
        set x1 [$geometry xMax]
        set y0 [$geometry yMin]
        set y1 [$geometry yMax]
        if { $orient == "MY" || $orient == "R180" } {
          lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1
        }
        if { $orient == "MX" || $orient == "R180" } {
          lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1
        }
        set x0 [expr { [$box xMin] + $x0 }]
        set x1 [expr { [$box xMin] + $x1 }]
        set y0 [expr { [$box yMin] + $y0 }]
        set y1 [expr { [$box yMin] + $y1 }]
        if { $what == "boxes" } {
          lappend pins [list $net $x0 $y0 $x1 $y1]
        } else {
          lappend pins [list $net [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
        }
      }
    }
  }
  set pins [lsort -integer -index 2 $pins]
  if { $what == "boxes" } {
    return $pins
  }
  # A pin with one of the other rail less than a micron away gets its
  # landing on the far side.
  set sided {}
  foreach pin $pins {
    lassign $pin net x y
    set side 0
    foreach other $pins {
      lassign $other other_net other_x other_y
      if { $other_net != $net && abs($other_y - $y) < $::units } {
        set side [expr { $other_y > $y ? -1 : 1 }]
      }
    }
    lappend sided [list $net $x $y $side]
  }
  return $sided
}

# ============================================================================
# Slices: a stack at the middle of every M6 supply pin
# ============================================================================
set slice_count 0
set slice_pins  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mtu_slice" } {
    continue
  }
  set slice_pins [concat $slice_pins [instance_pins $inst boxes]]
  set pins [instance_pins $inst]
  if { [llength $pins] == 0 } {
    error "supply: [$inst getName] has no M6 supply pins"
  }
  stack_column $pins
  incr slice_count
  puts "Supply: [$inst getName], [llength $pins] pin stacks"
}
if { $slice_count != 4 } {
  error "supply: $slice_count slices found, 4 expected"
}

# ============================================================================
# Register files: a stack on every M6 strap over the middle of each
# ============================================================================
# The check draws a macro's current at the middle of its M4 rails, whose
# M5 straps reach the M6 straps above, so the stacks stand over the middle.
proc straps_across { x y0 y1 } {
  set found {}
  foreach net $::supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $::layer(M6) } {
          continue
        }
        set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { [$box xMin] < $x - $::bar_pitch - $::bar_half && [$box xMax] > $x + $::bar_pitch + $::bar_half
             && $middle - $::pin_half_y >= $y0 && $middle + $::pin_half_y <= $y1 } {
          lappend found [list $net $x $middle 0]
        }
      }
    }
  }
  return [lsort -integer -index 2 $found]
}

foreach inst [$block getInsts] {
  if { ![string match $::env(TOP_FEED_MACROS) [[$inst getMaster] getName]] } {
    continue
  }
  set box    [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set stacks [straps_across $middle [$box yMin] [$box yMax]]
  if { [llength $stacks] < 2 } {
    error "supply: [$inst getName] has [llength $stacks] M6 straps across its middle"
  }
  stack_column $stacks
  puts "Supply: [$inst getName], [llength $stacks] strap stacks"
}

# ============================================================================
# Mesh pieces
# ============================================================================
# The cuts leave short pieces of strap and vias that have lost a layer. A
# piece shorter than half the mesh pitch is removed, then every V8 array
# that no longer lies on an M8 and an M9 shape, then every piece left
# without a V8 array, until nothing changes.
proc inside_any { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1 } {
      return 1
    }
  }
  return 0
}

set strap_width [dbu $::env(TOP_MESH_WIDTH_UM)]
set least_piece [dbu [expr { $::env(TOP_MESH_PITCH_UM) / 2.0 }]]
foreach net $supply_nets {
  set swire [supply_wire $net]
  set removed 0
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      continue
    }
    set name [[$box getTechLayer] getName]
    set short [expr { min([$box getDX], [$box getDY]) }]
    set long  [expr { max([$box getDX], [$box getDY]) }]
    if { ($name == "M8" || $name == "M9") && $short == $strap_width && $long < $least_piece } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  set changed 1
  while { $changed } {
    set changed 0
    set m8 [boxes_on $net M8]
    set m9 [boxes_on $net M9]
    set vias {}
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      if { $via == "NULL" || [[$via getBottomLayer] getName] != "M8" } {
        continue
      }
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { ![inside_any $m8 {*}$area] || ![inside_any $m9 {*}$area] } {
        odb::dbSBox_destroy $box
        incr removed
        set changed 1
      } else {
        lappend vias $area
      }
    }
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set name [[$box getTechLayer] getName]
      if { $name != "M8" && $name != "M9" } {
        continue
      }
      set joined 0
      foreach via $vias {
        if { [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$via] } {
          set joined 1
          break
        }
      }
      if { !$joined } {
        odb::dbSBox_destroy $box
        incr removed
        set changed 1
      }
    }
  }
  puts "Supply: [$net getName], $removed loose mesh shapes removed"
}

# ============================================================================
# Pin stacks, drawn
# ============================================================================
foreach point $pin_stacks {
  pin_stack {*}$point
}

# ============================================================================
# Mesh stacks: M6 straps to the M9 mesh
# ============================================================================
# Where an M9 strap crosses an M6 strap or a slice's M6 pin of its net, two
# M7 bars under the strap join them through an M8 pad 0.8 um tall. A stack
# whose pad would come near an M8 strap of either net, or near the other
# net's M9, is left out, since the mesh's own V8 arrays fill the crossings of
# M8 and M9. The stacks on the slices' pins join each slice to the rest of
# the grid.
set mesh_half_y [dbu 0.4]
set mesh_bar    [dbu 0.304]
set bar_offset  [dbu 0.34]

foreach net $supply_nets other [lreverse $supply_nets] {
  set swire  [supply_wire $net]
  set blocked [concat [boxes_on $other M8] [boxes_on $other M9] [boxes_on $net M8]]
  set made 0
  set skipped 0
  foreach strap [boxes_on $net M9] {
    lassign $strap sx0 sy0 sx1 sy1
    if { $sx1 - $sx0 != [dbu $::env(TOP_MESH_WIDTH_UM)] } {
      continue
    }
    set x [expr { ($sx0 + $sx1) / 2 }]
    set rails [boxes_on $net M6]
    foreach pin $slice_pins {
      if { [lindex $pin 0] == $net } {
        lappend rails [lrange $pin 1 end]
      }
    }
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr { ($ry0 + $ry1) / 2 }]
      if { $rx0 > $x - $bar_offset - $mesh_bar || $rx1 < $x + $bar_offset + $mesh_bar
           || $y - $mesh_half_y < $sy0 || $y + $mesh_half_y > $sy1 } {
        continue
      }
      set clash 0
      foreach shape $blocked {
        if { [overlaps {*}$shape [expr { $sx0 - $mesh_gap }] [expr { $y - $mesh_half_y - $mesh_gap }] \
                [expr { $sx1 + $mesh_gap }] [expr { $y + $mesh_half_y + $mesh_gap }]] } {
          set clash 1
          break
        }
      }
      if { $clash } {
        incr skipped
        continue
      }
      foreach bar_x [list [expr { $x - $bar_offset }] [expr { $x + $bar_offset }]] {
        odb::dbSBox_create $swire $via_m6s $bar_x $y STRIPE
        odb::dbSBox_create $swire $layer(M7) [expr { $bar_x - $mesh_bar }] [expr { $y - $mesh_half_y }] \
          [expr { $bar_x + $mesh_bar }] [expr { $y + $mesh_half_y }] STRIPE
        odb::dbSBox_create $swire $via_m7s $bar_x $y STRIPE
      }
      odb::dbSBox_create $swire $layer(M8) $sx0 [expr { $y - $mesh_half_y }] $sx1 [expr { $y + $mesh_half_y }] STRIPE
      odb::dbSBox_create $swire $via_m8s $x $y STRIPE
      incr made
    }
  }
  puts "Supply: [$net getName], $made mesh stacks, $skipped left out beside the other rail's M8"
}

# ============================================================================
# Bumps on the mesh
# ============================================================================
# Each rail has a bump every TOP_BUMP_PITCH_UM, the ground grid shifted by
# half a pitch both ways. With no patch, which M9's 2 um width limit bars,
# a bump feeds the M9 strap of its rail under it at three points 4 um apart.
set pitch  [dbu $::env(TOP_BUMP_PITCH_UM)]
set reach  [dbu 4.0]
set core   [$block getCoreArea]
foreach net $supply_nets shift {0.0 0.5} {
  set straps {}
  foreach strap [boxes_on $net M9] {
    lassign $strap sx0 sy0 sx1 sy1
    if { $sx1 - $sx0 == [dbu $::env(TOP_MESH_WIDTH_UM)] } {
      lappend straps $strap
    }
  }
  set bumps 0
  for { set bump_x [expr { [$core xMin] + round(($shift - 0.5) * $pitch) }] } { $bump_x < [$core xMax] } \
      { incr bump_x $pitch } {
    for { set bump_y [expr { [$core yMin] + round(($shift + 0.5) * $pitch) }] } { $bump_y < [$core yMax] } \
        { incr bump_y $pitch } {
      set best {}
      set best_gap [dbu 10.0]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x [expr { ($sx0 + $sx1) / 2 }]
        if { abs($x - $bump_x) < $best_gap && $sy0 <= $bump_y - $reach - $pin_half_y
             && $sy1 >= $bump_y + $reach + $pin_half_y } {
          set best $x
          set best_gap [expr { abs($x - $bump_x) }]
        }
      }
      if { $best == "" } {
        continue
      }
      foreach step [list [expr { -$reach }] 0 $reach] {
        lappend feed_points [list [$net getName] $best [expr { $bump_y + $step }]]
      }
      incr bumps
    }
  }
  puts "Supply: [$net getName], $bumps bumps on the mesh"
}

# ============================================================================
# Supply pins and feed points
# ============================================================================
# Every M9 shape of a rail is a pin of the top, as pdngen's -pins would make
# the straps.
foreach net $supply_nets {
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm == "" } {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pins 0
  foreach shape [boxes_on $net M9] {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer(M9) {*}$shape
    $pin setPlacementStatus FIRM
    incr pins
  }
  puts "Supply: [$net getName], $pins M9 pins"
}

set sources [open $::env(REPORTS_DIR)/power_sources.txt w]
puts $sources "# net layer x y (um): feed points on the M9 pins"
foreach point $feed_points {
  lassign $point name x y
  puts $sources [format "%s M9 %.3f %.3f" $name [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
close $sources
puts "Supply: [llength $feed_points] feed points"
