# ----------------------------------------------------------------------------
# clock_repair.tcl  macro clocks, constraints and repair after the tree
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/clock_cells.tcl

# ============================================================================
# Macro clock pins onto the register tree
# ============================================================================
attach_macro_clock_pins $::macro_clock_pins $::env(CLOCK_MACRO_BUFFER)

# ============================================================================
# Tree roots in their pins' rows
# ============================================================================
# The tree builder may leave its root a few rows off the pin, and the jog to
# it then lands on M2 and M3, in a trunk of only some 35 um. The root is
# moved to the core's edge in the pin's row. A root that drives the leaf
# drivers itself has no trunk below it, so its trunk is the wire from the
# pin, which beside the pin would be a jog on M2. Such a root is placed at
# the middle of its leaf drivers instead, so that the wire runs on the trunk
# layers.
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc tree_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc tree_loads { net } {
  set loads {}
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

# A leaf driver's output reaches a cell other than a buffer, inverter or
# clock gate.
proc tree_leaf_driver { inst } {
  foreach load [tree_loads [tree_output_net $inst]] {
    if { ![regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc row_at { y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  return "NULL"
}
foreach port $::clock_tree_ports {
  set net   [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set root [[lindex $loads 0] getInst]
  set leaves [tree_loads [tree_output_net $root]]
  set two_level [expr { [llength $leaves] > 0 }]
  foreach leaf $leaves {
    if { ![tree_leaf_driver $leaf] } {
      set two_level 0
    }
  }
  if { $two_level } {
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    set mid_x [expr { $sum_x / [llength $leaves] }]
    set mid_x [expr { [$core xMin] + (($mid_x - [$core xMin]) / $step) * $step }]
    set row [row_at [expr { $sum_y / [llength $leaves] }]]
    if { $row != "NULL" } {
      $root setOrient [$row getOrient]
      $root setLocation $mid_x [[$row getBBox] yMin]
      puts "Root [$root getName] of $port drives [llength $leaves] leaf drivers, moved to their middle\
        ([microns $mid_x], [microns [[$row getBBox] yMin]])"
      continue
    }
  }
  set pin  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set pin_y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - 1) }]
  set width [[$root getMaster] getWidth]
  set step  [[[lindex [$block getRows] 0] getSite] getWidth]
  set left  [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set left  [expr { [$core xMin] + (($left - [$core xMin]) / $step) * $step }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $pin_y >= [$box yMin] && $pin_y < [$box yMax] } {
      $root setOrient [$row getOrient]
      $root setLocation $left [$box yMin]
      puts "Root [$root getName] of $port moved to ([microns $left], [microns [$box yMin]])"
      break
    }
  }
}
detailed_placement

# ============================================================================
# Balance of the trees below the trunks
# ============================================================================
# The spread of the trees below each clock's taps is reported, by the mean
# late arrival at each tap's registers, against the aim: the latest tree, or
# the mean over all registers (CLOCK_BALANCE_AIM). A hardened block's clock
# pin counts with the insertion delay of the block's slow view, under the
# slow corner's late derate. Where the trunk names delay points (the slice's
# taps, the top's register branches), each round adds a buffer
# ahead of a point while the mean of the trees below it lies more than half a
# step (CLOCK_BALANCE_STEP_PS) before the aim less CLOCK_BALANCE_LEAD_PS; a
# buffer's delay depends on its load, so a round adds one at most.
proc block_insertion_delays { files } {
  set delays [dict create]
  foreach file $files {
    set channel [open $file r]
    set cell ""
    set pin ""
    set in_tree_path 0
    while { [gets $channel line] >= 0 } {
      if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line match name] } {
        set cell $name
      } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line match name] } {
        set pin $name
      } elseif { [regexp {timing_type\s*:\s*max_clock_tree_path} $line] } {
        set in_tree_path 1
      } elseif { $in_tree_path && [regexp {values\s*\(\s*"([-0-9.eE+]+)} $line match value] } {
        dict set delays [list $cell $pin] $value
        set in_tree_path 0
      }
    }
    close $channel
  }
  return $delays
}

proc tree_pins { net insertion_delays } {
  set pins {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set key [list [$master getName] [[$iterm getMTerm] getName]]
        if { [regexp {^(BUF|CKINV|INV)} [$master getName]] } {
          lappend next [[$inst findITerm Y] getNet]
        } elseif { [is_clock_gate $inst] } {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif { [regexp {^(DFF|SDF)} [$master getName]] } {
          lappend pins [list [$iterm getName] 0.0]
        } elseif { [$master isBlock] && [dict exists $insertion_delays $key] } {
          # A block's clock pin is timed at the output that drives it, since
          # the block's model times its pins as data too.
          set driver ""
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              set driver [$other getName]
            }
          }
          lappend pins [list $driver \
            [expr { $::env(CLOCK_BLOCK_LATE_DERATE) * [dict get $insertion_delays $key] }]]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc tree_latencies { roots pins_name } {
  upvar $pins_name pins
  set latencies {}
  foreach name $roots {
    if { [llength $pins($name)] == 0 } {
      continue
    }
    set total 0.0
    foreach entry $pins($name) {
      lassign $entry pin offset
      set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] + $offset }]
    }
    dict set latencies $name [expr { $total / [llength $pins($name)] }]
  }
  return $latencies
}

proc report_spread { title latencies aim } {
  set values [dict values $latencies]
  set within 0
  foreach value $values {
    if { abs($value - $aim) <= $::env(CLOCK_BALANCE_STEP_PS) / 2.0 } {
      incr within
    }
  }
  puts [format "%-32s %d trees, %.1f to %.1f ps, %d within half a step of %.1f ps" $title \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $within $aim]
  dict for {name value} $latencies {
    if { abs($value - $aim) > $::env(CLOCK_BALANCE_STEP_PS) / 2.0 } {
      puts [format "  %-36s %8.1f ps" $name $value]
    }
  }
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion_delays [block_insertion_delays $::env(CLOCK_BLOCK_LIBS)]
set step $::env(CLOCK_BALANCE_STEP_PS)
set balance_buffers {}
set balance_index 0
dict for {clock roots} $::clock_tree_roots {
  array unset pins
  foreach name $roots {
    set pins($name) [tree_pins [$block findNet $name] $insertion_delays]
  }
  set latencies [tree_latencies $roots pins]
  if { $::env(CLOCK_BALANCE_AIM) == "mean" } {
    set total 0.0
    set count 0
    dict for {name latency} $latencies {
      set total [expr { $total + $latency * [llength $pins($name)] }]
      incr count [llength $pins($name)]
    }
    set aim [expr { $total / $count }]
  } else {
    set aim [tcl::mathfunc::max {*}[dict values $latencies]]
  }
  report_spread "$clock trees as built" $latencies $aim
  if { ![info exists ::clock_delay_points] } {
    continue
  }

  for { set round 1 } { $round <= $::env(CLOCK_BALANCE_ROUNDS) } { incr round } {
    set added 0
    dict for {point roots_below} $::clock_delay_points {
      if { [lsearch -exact $roots [lindex $roots_below 0]] < 0 } {
        continue
      }
      set below [lmap root $roots_below { dict get $latencies $root }]
      if { $aim - $::env(CLOCK_BALANCE_LEAD_PS) - [::tcl::mathop::+ {*}$below] / [llength $below] \
             <= $step / 2.0 } {
        continue
      }
      set point_inst [$block findInst $point]
      set input_pin  [$point_inst findITerm A]
      set input_net  [$input_pin getNet]
      set output_net [clock_net "clock_balance_${balance_index}_net"]
      lassign [pin_location $input_pin] x y
      set held [$input_net isDoNotTouch]
      set point_held [$point_inst isDoNotTouch]
      $input_net setDoNotTouch 0
      $point_inst setDoNotTouch 0
      $input_pin disconnect
      set buffer [trunk_buffer "clock_balance_$balance_index" $::env(CLOCK_BALANCE_BUFFER) \
        $x $y $input_net $output_net]
      $input_pin connect $output_net
      $input_net setDoNotTouch $held
      $point_inst setDoNotTouch $point_held
      lappend balance_buffers [get_cells [$buffer getName]]
      incr balance_index
      incr added
    }
    if { $added == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set latencies [tree_latencies $roots pins]
    report_spread "$clock trees after round $round" $latencies $aim
  }
}
foreach buffer $balance_buffers {
  set_dont_touch $buffer
}
puts "Balance buffers added: [llength $balance_buffers]"

# ============================================================================
# Delayed clocks of named registers
# ============================================================================
# Each register named in CLOCK_DELAYED_REGISTERS takes its clock through a
# buffer of its own (CLOCK_DELAY_BUFFER), placed beside it. The slice's
# intake valid and drop registers collect the OR of the mask pins along the
# whole observation edge and arrive early on their tap, so the buffer moves
# their clock towards the mean that the port budget counts from. Their own
# outputs have the margin for it.
set delay_buffers {}
if { [info exists ::env(CLOCK_DELAYED_REGISTERS)] } {
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  if { $delay_master == "NULL" } {
    error "clock_repair: no cell $::env(CLOCK_DELAY_BUFFER)"
  }
  foreach pattern $::env(CLOCK_DELAYED_REGISTERS) {
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] } {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
        error "clock_repair: [$inst getName] has no clocked CLK pin"
      }
      set clock_net [$clock_pin getNet]
      set held      [$clock_net isDoNotTouch]
      set index     [llength $delay_buffers]
      set buffer    [odb::dbInst_create $block $delay_master "clock_delay_$index"]
      set output    [clock_net "clock_delay_${index}_net"]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      $clock_net setDoNotTouch 0
      $clock_pin disconnect
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm Y] connect $output
      $clock_pin connect $output
      $clock_net setDoNotTouch $held
      lappend delay_buffers [get_cells [$buffer getName]]
      incr found
    }
    if { $found == 0 } {
      error "clock_repair: no register matches $pattern"
    }
  }
  detailed_placement
}
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
puts "Clock delay buffers added: [llength $delay_buffers]"

# ============================================================================
# Constraints with the tree built, and repair at the slow and fast corners
# ============================================================================
# Port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree stands.
source $::env(LAYOUT_SCRIPTS)/repair_corners.tcl
read_constraints slow
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_at_corners
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
