# ----------------------------------------------------------------------------
# channel_widths.tcl  plain channels around the top's slices
# ----------------------------------------------------------------------------
# The gaps are told apart by the cells in them, not by their place. A gap
# is the spine when it holds at least half of the clocked cells of one leaf
# node of the packing tree, and the west column when it holds drain-buffer
# macros. Every other gap is a plain channel.
#          band          rule      names
set bands {spine         clocked   {u_leaf_a u_leaf_b}
           west_column   macros    {fakeregfile_128x64}}
set spine_share 0.5

proc verdict { passed text } {
  puts "channel widths: [expr { $passed ? "PASS" : "FAIL" }] $text"
  exit [expr { $passed ? 0 : 1 }]
}

# A check that stops on an error fails with the message.
if { [catch {

  foreach name {CHANNEL_DEF CHANNEL_BLOCK CHANNEL_BLOCK_COUNT CHANNEL_LIMIT_UM TECH_LEF SC_LEF} {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      verdict 0 "$name is not set"
    }
  }
  set limit $::env(CHANNEL_LIMIT_UM)
  if { ![string is double -strict $limit] } {
    verdict 0 "CHANNEL_LIMIT_UM $limit is no number"
  }

  # ==========================================================================
  # Layout
  # ==========================================================================
  set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  foreach file [concat $lefs [list $::env(CHANNEL_DEF)]] {
    if { ![file readable $file] } {
      verdict 0 "no file $file"
    }
  }
  if { [catch {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $::env(CHANNEL_DEF)
  } message] } {
    verdict 0 "the layout was not read: $message"
  }

  set block [ord::get_db_block]
  if { $block == "NULL" } {
    verdict 0 "no design in $::env(CHANNEL_DEF)"
  }
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  proc um { value } {
    return [expr { double($value) / $::units }]
  }

  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $::env(CHANNEL_BLOCK) } {
      set box [$inst getBBox]
      lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slices [lsort -dictionary -index 0 $slices]
  if { [llength $slices] != $::env(CHANNEL_BLOCK_COUNT) } {
    verdict 0 "[llength $slices] instances of $::env(CHANNEL_BLOCK), expected $::env(CHANNEL_BLOCK_COUNT)"
  }

  # ==========================================================================
  # Gaps
  # ==========================================================================
  # Overlap of two spans, positive when they share more than a point
  proc overlap { low0 high0 low1 high1 } {
    return [expr { min($high0, $high1) - max($low0, $low1) }]
  }

  # Each gap: name, side, neighbour, width and its region x0 y0 x1 y1. A
  # neighbour must share a stretch of the facing edge; the nearest one wins.
  set gaps {}
  set seen {}
  foreach slice $slices {
    lassign $slice name x0 y0 x1 y1
    foreach side {west east south north} {
      set nearest {}
      foreach other $slices {
        lassign $other other_name ox0 oy0 ox1 oy1
        if { $other_name == $name } {
          continue
        }
        switch $side {
          west  { set facing [expr { [overlap $y0 $y1 $oy0 $oy1] > 0 && $ox1 <= $x0 }]; set distance [expr { $x0 - $ox1 }] }
          east  { set facing [expr { [overlap $y0 $y1 $oy0 $oy1] > 0 && $ox0 >= $x1 }]; set distance [expr { $ox0 - $x1 }] }
          south { set facing [expr { [overlap $x0 $x1 $ox0 $ox1] > 0 && $oy1 <= $y0 }]; set distance [expr { $y0 - $oy1 }] }
          north { set facing [expr { [overlap $x0 $x1 $ox0 $ox1] > 0 && $oy0 >= $y1 }]; set distance [expr { $oy0 - $y1 }] }
        }
        if { [overlap $x0 $x1 $ox0 $ox1] > 0 && [overlap $y0 $y1 $oy0 $oy1] > 0 } {
          verdict 0 "$name overlaps $other_name"
        }
        if { $facing && ($nearest == {} || $distance < [lindex $nearest 1]) } {
          set nearest [list $other $distance]
        }
      }

      if { $nearest == {} } {
        set neighbour "die edge"
        switch $side {
          west  { set region [list [$die xMin] $y0 $x0 $y1] }
          east  { set region [list $x1 $y0 [$die xMax] $y1] }
          south { set region [list $x0 [$die yMin] $x1 $y0] }
          north { set region [list $x0 $y1 $x1 [$die yMax]] }
        }
      } else {
        lassign [lindex $nearest 0] neighbour ox0 oy0 ox1 oy1
        set pair [lsort [list $name $neighbour]]
        if { $pair in $seen } {
          continue
        }
        lappend seen $pair
        switch $side {
          west  { set region [list $ox1 [expr { max($y0, $oy0) }] $x0 [expr { min($y1, $oy1) }]] }
          east  { set region [list $x1 [expr { max($y0, $oy0) }] $ox0 [expr { min($y1, $oy1) }]] }
          south { set region [list [expr { max($x0, $ox0) }] $oy1 [expr { min($x1, $ox1) }] $y0] }
          north { set region [list [expr { max($x0, $ox0) }] $y1 [expr { min($x1, $ox1) }] $oy0] }
        }
      }
      lassign $region rx0 ry0 rx1 ry1
      set width [expr { $side in {west east} ? $rx1 - $rx0 : $ry1 - $ry0 }]
      if { $width < 0 } {
        verdict 0 "$name lies outside the die on its $side side"
      }
      lappend gaps [list $name $side $neighbour $width $region]
    }
  }

  # ==========================================================================
  # What lies in each gap
  # ==========================================================================
  proc is_clocked { master } {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "CLOCK" } {
        return 1
      }
    }
    return 0
  }

  proc is_repeater { master_name } {
    return [regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master_name]
  }

  # The module of a cell is the first part of its flat name.
  proc module_of { inst_name } {
    return [lindex [split $inst_name "./"] 0]
  }

  # Cells of each kind by gap, and the clocked cells of each module in all.
  # Taps, fill and tie cells are not counted.
  set count_keys {macros clocked repeaters logic}
  array set contents {}
  array set module_clocked {}
  foreach gap $gaps {
    foreach key $count_keys {
      set contents([lindex $gap 0],[lindex $gap 1],$key) 0
    }
  }
  array set gap_modules {}
  array set gap_masters {}
  foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    if { $master_name == $::env(CHANNEL_BLOCK) } {
      continue
    }
    set clocked [expr { ![$master isBlock] && [is_clocked $master] }]
    set module  [module_of [$inst getName]]
    if { $clocked } {
      incr module_clocked($module)
    }
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach gap $gaps {
      lassign $gap name side neighbour width region
      lassign $region rx0 ry0 rx1 ry1
      if { [overlap [$box xMin] [$box xMax] $rx0 $rx1] <= 0 || [overlap [$box yMin] [$box yMax] $ry0 $ry1] <= 0 } {
        continue
      }
      if { [$master isBlock] } {
        set key macros
        lappend gap_masters($name,$side) $master_name
      } elseif { $clocked } {
        set key clocked
        incr gap_modules($name,$side,$module)
      } elseif { [$master getType] != "CORE" } {
        continue
      } elseif { [is_repeater $master_name] } {
        set key repeaters
      } else {
        set key logic
      }
      incr contents($name,$side,$key)
    }
  }

  # Band of a gap by the rules above, or plain
  proc band_of { name side } {
    global bands spine_share gap_modules gap_masters module_clocked
    foreach { band rule names } $bands {
      foreach wanted $names {
        if { $rule == "clocked" && [info exists gap_modules($name,$side,$wanted)]
             && $gap_modules($name,$side,$wanted) >= $spine_share * $module_clocked($wanted) } {
          return [list $band "$gap_modules($name,$side,$wanted) of the $module_clocked($wanted) clocked cells of $wanted"]
        }
        if { $rule == "macros" && [info exists gap_masters($name,$side)]
             && $wanted in $gap_masters($name,$side) } {
          return [list $band "$wanted macros [llength [lsearch -all $gap_masters($name,$side) $wanted]]"]
        }
      }
    }
    return {plain {}}
  }

  # ==========================================================================
  # Report
  # ==========================================================================
  puts [format "Channels of %s, die %.3f x %.3f um, limit %.3f um" [$block getName] \
    [um [$die dx]] [um [$die dy]] $limit]
  puts [format "%-6s %-10s %-6s %-10s %9s  %-12s %s" result slice side neighbour "width um" band contents]
  set plain 0
  set failed {}
  set widest {}
  foreach gap $gaps {
    lassign $gap name side neighbour width region
    set width_um [um $width]
    lassign [band_of $name $side] band reason
    set counts [join [lmap key $count_keys { format "%s %d" $key $contents($name,$side,$key) }] ", "]
    if { $band == "plain" } {
      incr plain
      set passed [expr { $width_um <= $limit + 1e-9 && $contents($name,$side,macros) == 0 }]
      set result [expr { $passed ? "PASS" : "FAIL" }]
      if { !$passed } {
        lappend failed [format "%s %s %.3f um" $name $side $width_um]
      }
      if { $widest == {} || $width_um > [lindex $widest 0] } {
        set widest [list $width_um "$name $side"]
      }
      set detail $counts
    } else {
      set result SKIP
      set detail "$reason; $counts"
    }
    puts [format "%-6s %-10s %-6s %-10s %9.3f  %-12s %s" $result $name $side $neighbour $width_um $band $detail]
  }

  if { $plain == 0 } {
    verdict 0 "no plain channel was found"
  }
  if { [llength $failed] > 0 } {
    verdict 0 [format "%d of %d plain channels over %.3f um: %s" [llength $failed] $plain $limit [join $failed ", "]]
  }
  verdict 1 [format "%d plain channels, widest %.3f um (%s), limit %.3f um" $plain {*}$widest $limit]

} message] } {
  verdict 0 "the check stopped: $message"
}
