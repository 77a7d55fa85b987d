# ----------------------------------------------------------------------------
# clock_trunk.tcl  top clock trunks along the spine and west column
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/clock_cells.tcl

set block [ord::get_db_block]
set ::clock_gate_copies 0
set ::clock_tree_roots  [dict create]

# The platform's clock wire is 51 ohm/um; the trunk runs on M6 and M7, near
# M5's 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::macro_clock_pins [detach_macro_clock_pins $::env(CLOCK_MACRO_MASTERS) $::env(CLOCK_PORTS)]

proc port_location { clock } {
  return [pin_location [lindex [[[ord::get_db_block] findBTerm $clock] getBPins] 0]]
}

# ============================================================================
# Core clock nodes
# ============================================================================
# From the port on the west edge the trunk enters the spine at its west end
# and runs to the spine's middle on M6. There it splits to the slice taps,
# one above each pair of slice clock pins, and to an H-tree of the spine's
# registers with sixteen taps. A second branch from the spine's entry serves
# the west column with four taps. Each register tap drives leaf buffers and
# copies of the clock gates. The slices take the clock far earlier than the
# top's registers, by their insertion delay, which the balance after the
# tree adds at the heads of the two register branches.
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# The spine and the slice pins, from the placed slices
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mtu_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 4 } {
  error "clock_trunk: expected 4 slices, found [llength $slices]"
}
set lower_top {}
set upper_bottom {}
set slice_x0 {}
set slice_x1 {}
set pin_xs {}
foreach inst $slices {
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    lappend lower_top [microns [$box yMax]]
  } else {
    lappend upper_bottom [microns [$box yMin]]
  }
  lappend slice_x0 [microns [$box xMin]]
  lappend slice_x1 [microns [$box xMax]]
  lappend pin_xs [lindex [pin_location [$inst findITerm core_clk]] 0]
}
set spine_y  [expr { ([tcl::mathfunc::max {*}$lower_top] + [tcl::mathfunc::min {*}$upper_bottom]) / 2 }]
set spine_x0 [tcl::mathfunc::min {*}$slice_x0]
set spine_x1 [tcl::mathfunc::max {*}$slice_x1]
set length   [expr { $spine_x1 - $spine_x0 }]
set slice_west_x [tcl::mathfunc::min {*}$pin_xs]
set slice_east_x [tcl::mathfunc::max {*}$pin_xs]
set middle_x     [expr { ($slice_west_x + $slice_east_x) / 2 }]
set column_x     [expr { ($core_x0 + $spine_x0) / 2 }]
set column_h     [expr { $core_y1 - $core_y0 }]

lassign [port_location core_clk] port_x port_y
set nodes [list \
  [list root       port        [expr { $core_x0 + 1.0 }]  $port_y] \
  [list entry      root        $spine_x0                  $spine_y] \
  [list middle     entry       $middle_x                  $spine_y] \
  [list slice_west middle      $slice_west_x              $spine_y] \
  [list slice_east middle      $slice_east_x              $spine_y] \
  [list spine      middle      $middle_x                  $spine_y] \
  [list column     entry       $column_x                  $spine_y]]
# The spine's H-tree halves its span CLOCK_SPINE_LEVELS times; the column's
# halves the column twice.
set spine_taps {}
set parents [list spine]
for { set level 1 } { $level <= $::env(CLOCK_SPINE_LEVELS) } { incr level } {
  set count [expr { 1 << $level }]
  set names {}
  for { set index 0 } { $index < $count } { incr index } {
    set name [expr { $level == $::env(CLOCK_SPINE_LEVELS) ? "spine_tap_$index" : "spine_${level}_$index" }]
    lappend nodes [list $name [lindex $parents [expr { $index / 2 }]] \
      [expr { $spine_x0 + (2 * $index + 1) * $length / (2 * $count) }] $spine_y]
    lappend names $name
  }
  set parents $names
}
set spine_taps $parents
set column_taps {}
foreach half {0 1} {
  lappend nodes [list column_$half column $column_x [expr { $core_y0 + (2 * $half + 1) * $column_h / 4 }]]
}
foreach quarter {0 1 2 3} {
  lappend nodes [list column_tap_$quarter column_[expr { $quarter / 2 }] \
    $column_x [expr { $core_y0 + (2 * $quarter + 1) * $column_h / 8 }]]
  lappend column_taps column_tap_$quarter
}
set core_taps  [concat $spine_taps $column_taps]
set block_taps {slice_west slice_east}

set core_sinks [port_sinks core_clk]
set trunk [build_trunk core_clk $nodes $::env(CLOCK_TRUNK_BUFFER)]
set gates [hang_sinks $trunk $core_sinks $core_taps $block_taps]
set core_loads [tap_loads $trunk $core_taps]
set core_taps [prune_empty_taps trunk $core_taps]
set leaves 0
foreach tap $core_taps {
  incr leaves [build_leaves [dict get $trunk $tap net] $::env(CLOCK_LEAF_FANOUT) \
    $::env(CLOCK_LEAF_BUFFER) "core_clk_leaf_$tap"]
}
set gate_leaves [gate_leaves $trunk $gates $core_taps $::env(CLOCK_LEAF_FANOUT) $::env(CLOCK_GATE_CELL)]
hold_trunk $trunk {}

# The register branches take the slices' insertion delay at their heads,
# the spine node and the column node, where the balance adds it.
proc taps_below { trunk node taps } {
  set below {}
  foreach tap $taps {
    for { set name $tap } { $name != "port" } { set name [dict get $trunk $name parent] } {
      if { $name == $node } {
        lappend below [[dict get $trunk $tap net] getName]
        break
      }
    }
  }
  return $below
}
set ::clock_delay_points [dict create]
foreach node {spine column} {
  dict set ::clock_delay_points [[dict get $trunk $node inst] getName] [taps_below $trunk $node $core_taps]
}
dict set ::clock_tree_roots core_clk [net_names [lmap tap [concat $core_taps $block_taps] { dict get $trunk $tap net }]]

# ============================================================================
# Trace clock
# ============================================================================
# The trace domain lies in the west column: a root at the port and one tap
# at the middle of its registers, with leaf buffers and gate copies below.
set trace_sinks [port_sinks trace_clk]
set x 0.0
set y 0.0
foreach iterm $trace_sinks {
  lassign [pin_location $iterm] px py
  set x [expr { $x + $px / [llength $trace_sinks] }]
  set y [expr { $y + $py / [llength $trace_sinks] }]
}
lassign [port_location trace_clk] port_x port_y
set trace_trunk [build_trunk trace_clk [list \
  [list root port [expr { $core_x0 + 1.0 }] $port_y] \
  [list tap  root $x $y]] $::env(CLOCK_TRUNK_BUFFER)]
set trace_gates [hang_sinks $trace_trunk $trace_sinks {tap} {}]
incr leaves [build_leaves [dict get $trace_trunk tap net] $::env(CLOCK_LEAF_FANOUT) \
  $::env(CLOCK_LEAF_BUFFER) "trace_clk_leaf"]
incr gate_leaves [gate_leaves $trace_trunk $trace_gates {tap} $::env(CLOCK_LEAF_FANOUT) $::env(CLOCK_GATE_CELL)]
hold_trunk $trace_trunk {}

# ============================================================================
# Nets for the tree builder
# ============================================================================
# The ring clock gets a tree from its port, with the slices' pins as sinks.
detailed_placement
set tree_nets [list [[[$block findBTerm ring_clk] getNet] getName]]
set ::env(CTS_ARGS) [concat $::env(CLOCK_TREE_ARGS) [list -clk_nets $tree_nets]]

puts "Trunks of core_clk and trace_clk"
puts [format "  %-28s %8d" "core trunk buffers" [dict size $trunk]]
puts [format "  %-28s %8d" "core register taps" [llength $core_taps]]
puts [format "  %-28s %8d to %d" "registers a core tap" \
  [tcl::mathfunc::min {*}$core_loads] [tcl::mathfunc::max {*}$core_loads]]
puts [format "  %-28s %8s" "slice pins a slice tap" [tap_loads $trunk $block_taps]]
puts [format "  %-28s %8d" "leaf buffers" $leaves]
puts [format "  %-28s %8d" "clock gates" [expr { [llength $gates] + [llength $trace_gates] }]]
puts [format "  %-28s %8d" "gate leaves, copies included" $gate_leaves]
puts [format "  %-28s %8d" "macro clock pins detached" [llength $::macro_clock_pins]]
