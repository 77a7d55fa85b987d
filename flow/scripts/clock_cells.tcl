# ----------------------------------------------------------------------------
# clock_cells.tcl  trunk buffers, clock sinks and macro clock pins
# ----------------------------------------------------------------------------

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Middles between each supply strap and the ground strap beside it on a
# layer, in database units. A clock buffer draws much current, and the thin
# rails from it to the nearest strap dropped the most supply in the slice,
# so clock buffers stand with their middle there.
proc strap_middles { layer_name } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach net_name {VDD VSS} {
    set middles($net_name) {}
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      return {}
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $layer && [$box getDY] > [$box getDX] } {
          lappend middles($net_name) [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      }
    }
    set middles($net_name) [lsort -integer -unique $middles($net_name)]
  }
  set result {}
  foreach supply $middles(VDD) {
    foreach ground $middles(VSS) {
      if { $ground > $supply } {
        lappend result [expr { ($supply + $ground) / 2 }]
        break
      }
    }
  }
  return $result
}

proc nearest_strap { x_dbu } {
  if { ![info exists ::clock_strap_middles] || [llength $::clock_strap_middles] == 0 } {
    return $x_dbu
  }
  set best [lindex $::clock_strap_middles 0]
  foreach middle $::clock_strap_middles {
    if { abs($middle - $x_dbu) < abs($best - $x_dbu) } {
      set best $middle
    }
  }
  return $best
}

# A clock buffer is placed with its middle at x y, moved to the nearest strap
# middle, in the row that holds y.
proc trunk_buffer { name master_name x y input_net output_net } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "trunk_buffer: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set row_y [dbu $y]
  set orientation R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $row_y >= [$box yMin] && $row_y < [$box yMax] } {
      set row_y [$box yMin]
      set orientation [$row getOrient]
      break
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set core [$block getCoreArea]
  set left [expr { [nearest_strap [dbu $x]] - [$master getWidth] / 2 }]
  set left [expr { [$core xMin] + round(double($left - [$core xMin]) / $step) * $step }]
  $inst setOrient $orientation
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  # A held trunk net takes a new load too.
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  [$inst findITerm A] connect $input_net
  $input_net setDoNotTouch $held
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc clock_net { name } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Middle of an instance pin, in um
proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# ============================================================================
# Macro clock pins
# ============================================================================
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their clock pins are taken off the clock nets before
# the tree is built and driven afterwards by a buffer beside the nearest
# register tree's leaf driver.
proc detach_macro_clock_pins { master_pattern clock_ports } {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $master_pattern [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || ![$iterm isInputSignal] } {
        continue
      }
      if { [lindex [clock_source_of_net $net] 0] in $clock_ports } {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Leaf drivers: cells whose output net reaches a register's clock pin
proc leaf_drivers { } {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![regexp {^(BUF|CKINV|INV|ICG)} [$master getName]] } {
      continue
    }
    set output [expr { [is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y] }]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[$load getMaster] getName]] \
             && [[$iterm getMTerm] getName] == "CLK" } {
        lappend drivers $inst
        break
      }
    }
  }
  return $drivers
}

proc attach_macro_clock_pins { detached buffer_master } {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [leaf_drivers] {
    if { ![is_clock_gate $inst] } {
      lappend drivers $inst
    }
  }
  # Pins of one macro on one clock share a buffer.
  array unset groups
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    lappend groups([list $inst_name $net_name]) $pin_name
  }
  set index 0
  foreach key [lsort [array names groups]] {
    lassign $key inst_name net_name
    set inst  [$block findInst $inst_name]
    set pins  {}
    foreach pin_name $groups($key) {
      lappend pins [$inst findITerm $pin_name]
    }
    lassign [pin_location [lindex $pins 0]] x y
    set clock_source [lindex [clock_source_of_net [$block findNet $net_name]] 0]

    # nearest leaf driver on the same clock
    set best ""
    set best_distance 1e30
    foreach driver $drivers {
      set input_net [[$driver findITerm A] getNet]
      if { [clock_source_of_net $input_net] != [list $clock_source 0] } {
        continue
      }
      lassign [pin_location [$driver findITerm A]] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $distance < $best_distance } {
        set best $driver
        set best_distance $distance
      }
    }
    if { $best == "" } {
      error "no leaf driver of $clock_source for $inst_name"
    }
    # A buffer far from its leaf driver stands beside the driver, so that the
    # tap's net does not reach out to the macro.
    if { $best_distance > $::env(CLOCK_MACRO_REACH_UM) } {
      lassign [pin_location [$best findITerm A]] x y
    }
    set net [clock_net "macro_clock_${index}_net"]
    set buffer [trunk_buffer "macro_clock_buffer_$index" $buffer_master $x $y \
      [[$best findITerm A] getNet] $net]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
      $iterm connect $net
    }
    puts [format "Macro clock %-56s %-10s beside %s (%.1f um)" $inst_name \
      [join $groups($key) ,] [$best getName] $best_distance]
    incr index
  }
}

# The port that a clock net is driven from, through buffers and gates, and
# whether a clock gate lies on the way
proc clock_source_of_net { net } {
  set gated 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $gated]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { [is_clock_gate $inst] } {
          set gated 1
          set next [[$inst findITerm CLK] getNet]
        } elseif { [$inst findITerm A] != "NULL" } {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if { $next == "NULL" } {
      return [list "" $gated]
    }
    set net $next
  }
  return [list "" $gated]
}

# ============================================================================
# Trunk of a clock
# ============================================================================
# Nodes are {name parent x y}, from the root on; the root's parent is the
# port. Each node is a buffer whose output net carries the node's name.
proc port_sinks { clock } {
  set sinks {}
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc build_trunk { clock nodes cell } {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set trunk [dict create]
  foreach node $nodes {
    lassign $node name parent x y
    set input [expr { $parent == "port" ? $port_net : [dict get $trunk $parent net] }]
    set net  [clock_net "${clock}_trunk_${name}_net"]
    set inst [trunk_buffer "${clock}_trunk_$name" $cell $x $y $input $net]
    dict set trunk $name [dict create inst $inst net $net parent $parent x $x y $y]
  }
  return $trunk
}

proc nearest_node { trunk names x y } {
  set best ""
  set best_distance 1e30
  foreach name $names {
    set distance [expr { abs([dict get $trunk $name x] - $x) + abs([dict get $trunk $name y] - $y) }]
    if { $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Registers go to the nearest register tap and pins of hardened blocks to the
# nearest block tap. Clock gates are returned, off any net.
proc hang_sinks { trunk sinks register_taps block_taps } {
  set gates {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [pin_location $iterm] x y
    $iterm disconnect
    if { [is_clock_gate $inst] } {
      lappend gates $inst
      continue
    }
    if { [[$inst getMaster] isBlock] && [llength $block_taps] > 0 } {
      set tap [nearest_node $trunk $block_taps $x $y]
    } else {
      set tap [nearest_node $trunk $register_taps $x $y]
    }
    $iterm connect [dict get $trunk $tap net]
  }
  return $gates
}

proc tap_loads { trunk taps } {
  set counts {}
  foreach tap $taps {
    set count 0
    foreach iterm [[dict get $trunk $tap net] getITerms] {
      if { [$iterm isInputSignal] } {
        incr count
      }
    }
    lappend counts $count
  }
  return $counts
}

# The trunk's buffers and nets are kept from repair, but for the taps named
# in free.
proc hold_trunk { trunk free } {
  dict for {name node} $trunk {
    if { $name ni $free } {
      set_dont_touch [get_cells [[dict get $node inst] getName]]
      set_dont_touch [get_nets [[dict get $node net] getName]]
    }
  }
}

proc net_names { nets } {
  return [lmap net $nets { $net getName }]
}

# Middle of a master's pin, in um from the master's origin
proc pin_location_of_mterm { master name } {
  set box [[$master findMTerm $name] getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Taps that no sink went to are taken out again.
proc prune_empty_taps { trunk_name taps } {
  upvar $trunk_name trunk
  set kept {}
  foreach tap $taps {
    set net [dict get $trunk $tap net]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      lappend kept $tap
      continue
    }
    odb::dbInst_destroy [dict get $trunk $tap inst]
    odb::dbNet_destroy $net
    dict unset trunk $tap
  }
  return $kept
}

# ============================================================================
# Leaf drivers
# ============================================================================
# The sinks of a tap are cut in two across the longer side of their spread,
# at the median, until no group holds more than the fanout. Returns the
# groups, each a list of {iterm x y}.
proc sink_groups { located fanout } {
  if { [llength $located] <= $fanout } {
    return [list $located]
  }
  set xs [lmap entry $located { lindex $entry 1 }]
  set ys [lmap entry $located { lindex $entry 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $index $located]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [sink_groups [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
    [sink_groups [lrange $sorted $half end] $fanout]]
}

proc group_middle { group } {
  set x 0.0
  set y 0.0
  foreach entry $group {
    set x [expr { $x + [lindex $entry 1] / [llength $group] }]
    set y [expr { $y + [lindex $entry 2] / [llength $group] }]
  }
  return [list $x $y]
}

proc located_sinks { net } {
  set located {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend located [list $iterm {*}[pin_location $iterm]]
    }
  }
  return $located
}

# A buffer for each group of a tap's registers, at the group's middle
proc build_leaves { tap_net fanout cell prefix } {
  set count 0
  foreach group [sink_groups [located_sinks $tap_net] $fanout] {
    set net [clock_net "${prefix}_${count}_net"]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    trunk_buffer "${prefix}_$count" $cell {*}[group_middle $group] $tap_net $net
    incr count
  }
  return $count
}

# A gate's registers are grouped by their nearest tap and cut to the fanout.
# Each group gets a copy of the gate, on the same enables, as a leaf driver
# on that tap's net; the largest keeps the gate itself. All copies take the
# cell gate_cell.
proc gate_leaves { trunk gates taps fanout gate_cell } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_cell]
  if { $master == "NULL" } {
    error "gate_leaves: no cell $gate_cell"
  }
  set copies 0
  foreach gate $gates {
    array unset by_tap
    foreach entry [located_sinks [[$gate findITerm GCLK] getNet]] {
      lassign $entry iterm x y
      lappend by_tap([nearest_node $trunk $taps $x $y]) $entry
    }
    set groups {}
    foreach tap [array names by_tap] {
      foreach group [sink_groups $by_tap($tap) $fanout] {
        lappend groups [list $tap $group]
      }
    }
    set groups [lsort -decreasing -command { apply {{a b} {
      expr { [llength [lindex $a 1]] - [llength [lindex $b 1]] } } } } $groups]
    set first 1
    foreach entry $groups {
      lassign $entry tap group
      if { $first } {
        set copy $gate
        $copy swapMaster $master
        set output [[$gate findITerm GCLK] getNet]
        set first 0
      } else {
        set copy [odb::dbInst_create $block $master "clock_gate_copy_$::clock_gate_copies"]
        foreach iterm [$gate getITerms] {
          set pin_name [[$iterm getMTerm] getName]
          if { $pin_name ni {CLK GCLK} && [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
            [$copy findITerm $pin_name] connect [$iterm getNet]
          }
        }
        set output [clock_net "clock_gate_copy_${::clock_gate_copies}_net"]
        [$copy findITerm GCLK] connect $output
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $output
        }
        incr ::clock_gate_copies
      }
      lassign [group_middle $group] x y
      $copy setLocation [expr { [nearest_strap [dbu $x]] - [$master getWidth] / 2 }] [dbu $y]
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect [dict get $trunk $tap net]
      incr copies
    }
  }
  return $copies
}

# ============================================================================
# Loads of one tap net
# ============================================================================
# A spine tap of the top drove some sixty gate copies of the chunk links'
# entry registers, and their clock pins saw 238 ps of slew at the slow
# corner. Where a tap drives more leaf buffers and gates than limit, a buffer
# at the middle of each group of them takes them over, so that every load of
# the tap sits one buffer deeper. Where those buffers are still more than
# limit, as on a spine tap of the top with over 180 loads, they are grouped
# again, a level at a time. The balance after the tree then allows for the
# buffers' delay.
proc buffer_tap_loads { trunk taps limit cell } {
  set buffers 0
  foreach tap $taps {
    set net   [dict get $trunk $tap net]
    set level 0
    while { [llength [set loads [located_sinks $net]]] > $limit } {
      set prefix [expr { $level == 0 ? "[$net getName]_loads" : "[$net getName]_loads_level$level" }]
      set index 0
      foreach group [sink_groups $loads $limit] {
        set output [clock_net "${prefix}_${index}_net"]
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $output
        }
        trunk_buffer "${prefix}_$index" $cell {*}[group_middle $group] $net $output
        incr index
        incr buffers
      }
      incr level
    }
  }
  return $buffers
}
