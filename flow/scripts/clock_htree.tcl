# ----------------------------------------------------------------------------
# clock_htree.tcl  H-tree trunk of a clock before the tree
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/clock_cells.tcl

set block  [ord::get_db_block]
set clock  $::env(CLOCK_TRUNK_PORT)
set ::clock_gate_copies 0
set ::clock_tree_roots  [dict create]
set ::clock_strap_middles [strap_middles $::env(CLOCK_STRAP_LAYER)]
set levels $::env(CLOCK_TRUNK_LEVELS)

# The platform's clock wire is 51 ohm/um; the tree runs on M5, at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::macro_clock_pins [detach_macro_clock_pins $::env(CLOCK_MACRO_MASTERS) $::env(CLOCK_PORTS)]
set sinks [port_sinks $clock]

# ============================================================================
# Nodes
# ============================================================================
# The root stands under the pin, so that the port sees one input, and drives
# the middle of the core. Each node stands at the middle of its box, and its
# two children at the middles of the halves, cut across the longer side.
set core [$block getCoreArea]
lassign [pin_location [lindex [[$block findBTerm $clock] getBPins] 0]] pin_x pin_y
set nodes [list [list root port $pin_x [expr { [microns [$core yMax]] - 1.0 }]]]
set boxes [list [list 0_0 root [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]]
for { set level 0 } { $level <= $levels } { incr level } {
  set halves {}
  set index 0
  foreach box $boxes {
    lassign $box name parent x0 y0 x1 y1
    lappend nodes [list $name $parent [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
    foreach half {0 1} {
      if { $x1 - $x0 >= $y1 - $y0 } {
        set middle [expr { ($x0 + $x1) / 2 }]
        set edges [expr { $half == 0 ? [list $x0 $y0 $middle $y1] : [list $middle $y0 $x1 $y1] }]
      } else {
        set middle [expr { ($y0 + $y1) / 2 }]
        set edges [expr { $half == 0 ? [list $x0 $y0 $x1 $middle] : [list $x0 $middle $x1 $y1] }]
      }
      lappend halves [list "[expr { $level + 1 }]_$index" $name {*}$edges]
      incr index
    }
  }
  set taps [lmap box $boxes { lindex $box 0 }]
  set boxes $halves
}

# ============================================================================
# Trunk, leaf drivers and clock gates
# ============================================================================
# Each tap drives leaf buffers, each over a group of at most
# CLOCK_LEAF_FANOUT registers. A clock gate is copied for each group of at
# most CLOCK_GATE_FANOUT of its registers, and the copies are leaf drivers on
# the taps' nets beside the buffers, so that gated and free registers see the
# same depth. A tap with more than CLOCK_TAP_LOAD_LIMIT such loads drives
# them through buffers, each over a group of that many. The trunk thus ends
# at the taps, and every net below them reaches registers.
set trunk [build_trunk $clock $nodes $::env(CLOCK_TRUNK_BUFFER)]
set gates [hang_sinks $trunk $sinks $taps {}]
set loads [tap_loads $trunk $taps]
set taps  [prune_empty_taps trunk $taps]
set leaves 0
foreach tap $taps {
  incr leaves [build_leaves [dict get $trunk $tap net] $::env(CLOCK_LEAF_FANOUT) \
    $::env(CLOCK_LEAF_BUFFER) "${clock}_leaf_$tap"]
}
set gate_leaves [gate_leaves $trunk $gates $taps $::env(CLOCK_GATE_FANOUT) $::env(CLOCK_GATE_CELL)]
set gate_buffers [buffer_tap_loads $trunk $taps $::env(CLOCK_TAP_LOAD_LIMIT) $::env(CLOCK_LEAF_BUFFER)]

detailed_placement
hold_trunk $trunk {}

# ============================================================================
# Nets for the tree builder
# ============================================================================
# The tree builder works only below the ports of the other clocks.
set tree_nets {}
set ::clock_tree_ports {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if { $port != $clock && $bterm != "NULL" } {
    lappend tree_nets [[$bterm getNet] getName]
    lappend ::clock_tree_ports $port
  }
}
set ::env(CTS_ARGS) [concat $::env(CLOCK_TREE_ARGS) [list -clk_nets $tree_nets]]
dict set ::clock_tree_roots $clock [net_names [lmap tap $taps { dict get $trunk $tap net }]]

# Each tap is a delay point of its own, so that a tap well before the
# registers' mean arrival gets a buffer ahead of it.
set ::clock_delay_points [dict create]
foreach tap $taps {
  dict set ::clock_delay_points [[dict get $trunk $tap inst] getName] \
    [net_names [list [dict get $trunk $tap net]]]
}

puts "H-tree of $clock"
puts [format "  %-28s %8d" "levels below the root" [expr { $levels + 1 }]]
puts [format "  %-28s %8d" "trunk buffers" [dict size $trunk]]
puts [format "  %-28s %8d" "taps" [llength $taps]]
puts [format "  %-28s %8d to %d" "registers a tap" \
  [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
puts [format "  %-28s %8d" "leaf buffers" $leaves]
puts [format "  %-28s %8d" "clock gates" [llength $gates]]
puts [format "  %-28s %8d" "gate leaves, copies included" $gate_leaves]
puts [format "  %-28s %8d" "tap load buffers" $gate_buffers]
puts [format "  %-28s %8d" "macro clock pins detached" [llength $::macro_clock_pins]]
puts [format "  %-28s %8d" "nets for the tree builder" [llength $tree_nets]]
