# ----------------------------------------------------------------------------
# clock_trunk.tcl  top clock trunks along the spine and west column
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/clock_cells.tcl

set block [ord::get_db_block]
set ::clock_gate_copies 0
set ::clock_tree_roots  [dict create]
set ::clock_strap_middles [strap_middles $::env(CLOCK_STRAP_LAYER)]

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
# and runs to the spine's middle on M6, through a repeater halfway, since
# one buffer over the 220 um left 119 ps of slew there. At the middle it splits to the slice taps,
# one above each pair of slice clock pins, and to an H-tree of the spine's
# registers with sixteen taps, and back west through a relay to the west
# column with four taps. The column's registers lie near the pin and would
# need some 250 ps of delay buffers of their own; the way back from the
# spine's middle gives them part of it on the trunk they share with the
# spine's registers, so that paths between the two lose less to the derates
# on the clock paths that they do not share. Each register tap drives leaf buffers and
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
  [list approach   entry       [expr { ($spine_x0 + $middle_x) / 2 }] $spine_y] \
  [list middle     approach    $middle_x                  $spine_y] \
  [list slice_west middle      $slice_west_x              $spine_y] \
  [list slice_east middle      $slice_east_x              $spine_y] \
  [list spine      middle      $middle_x                  $spine_y] \
  [list relay      middle      [expr { ($middle_x + $column_x) / 2 }] $spine_y] \
  [list column     relay       $column_x                  $spine_y]]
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
set gate_leaves [gate_leaves $trunk $gates $core_taps $::env(CLOCK_GATE_FANOUT) $::env(CLOCK_GATE_CELL)]
set gate_buffers [buffer_tap_loads $trunk $core_taps $::env(CLOCK_TAP_LOAD_LIMIT) $::env(CLOCK_LEAF_BUFFER)]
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
# The trace domain lies in the west column, some 170 um tall. A root beside
# the port drives two halves and each half two taps, each tap at the middle
# of a quarter of the domain's registers by height. The quarters count the
# registers behind the clock gates too, since taps placed by the ungated
# registers alone left gate copies 150 um from their tap. The drain buffer's
# register files lie between the registers' quarters: each half drives a
# tap of their own at the middle of the south or north four macros, and
# each read clock takes a buffer at its macro.
proc point_middle { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] / [llength $points] }]
    set y [expr { $y + [lindex $point 1] / [llength $points] }]
  }
  return [list $x $y]
}

set trace_sinks [port_sinks trace_clk]
set trace_macro_pins {}
set other_macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if { [lindex [clock_source_of_net [$block findNet $net_name]] 0] == "trace_clk" } {
    lappend trace_macro_pins [[$block findInst $inst_name] findITerm $pin_name]
  } else {
    lappend other_macro_pins $entry
  }
}
set ::macro_clock_pins $other_macro_pins

set trace_points {}
foreach iterm $trace_sinks {
  set inst [$iterm getInst]
  if { [is_clock_gate $inst] } {
    foreach entry [located_sinks [[$inst findITerm GCLK] getNet]] {
      lappend trace_points [lrange $entry 1 2]
    }
  } else {
    lappend trace_points [pin_location $iterm]
  }
}
set by_height [lsort -real -index 1 $trace_points]
set quarter_size [expr { ([llength $by_height] + 3) / 4 }]
set quarters {}
for { set quarter 0 } { $quarter < 4 } { incr quarter } {
  lappend quarters [lrange $by_height [expr { $quarter * $quarter_size }] \
    [expr { ($quarter + 1) * $quarter_size - 1 }]]
}
lassign [port_location trace_clk] port_x port_y
set trace_nodes [list [list root port [expr { $core_x0 + 1.0 }] $port_y]]
foreach half {0 1} {
  set half_points [concat [lindex $quarters [expr { 2 * $half }]] [lindex $quarters [expr { 2 * $half + 1 }]]]
  lappend trace_nodes [list half_$half root {*}[point_middle $half_points]]
}
set macro_points {}
foreach iterm $trace_macro_pins {
  lappend macro_points [list {*}[pin_location $iterm] $iterm]
}
set macro_points [lsort -real -index 1 $macro_points]
set macro_half [expr { ([llength $macro_points] + 1) / 2 }]
set macro_groups [list [lrange $macro_points 0 [expr { $macro_half - 1 }]] [lrange $macro_points $macro_half end]]
set macro_taps {}
foreach group $macro_groups side {south north} half {half_0 half_1} {
  if { [llength $group] > 0 } {
    lappend trace_nodes [list macros_$side $half {*}[point_middle $group]]
    lappend macro_taps macros_$side
  }
}
set trace_taps {}
foreach quarter {0 1 2 3} {
  if { [llength [lindex $quarters $quarter]] == 0 } {
    continue
  }
  lappend trace_nodes [list tap_$quarter half_[expr { $quarter / 2 }] {*}[point_middle [lindex $quarters $quarter]]]
  lappend trace_taps tap_$quarter
}
set trace_trunk [build_trunk trace_clk $trace_nodes $::env(CLOCK_TRUNK_BUFFER)]
set trace_gates [hang_sinks $trace_trunk $trace_sinks $trace_taps {}]
foreach tap $trace_taps {
  incr leaves [build_leaves [dict get $trace_trunk $tap net] $::env(CLOCK_LEAF_FANOUT) \
    $::env(CLOCK_LEAF_BUFFER) "trace_clk_leaf_$tap"]
}
incr gate_leaves [gate_leaves $trace_trunk $trace_gates $trace_taps $::env(CLOCK_GATE_FANOUT) \
  $::env(CLOCK_GATE_CELL)]
incr gate_buffers [buffer_tap_loads $trace_trunk $trace_taps $::env(CLOCK_TAP_LOAD_LIMIT) \
  $::env(CLOCK_LEAF_BUFFER)]
set index 0
foreach iterm $trace_macro_pins {
  lassign [pin_location $iterm] x y
  set tap [nearest_node $trace_trunk $macro_taps $x $y]
  set net [clock_net "trace_clk_macro_${index}_net"]
  trunk_buffer "trace_clk_macro_$index" $::env(CLOCK_MACRO_BUFFER) $x $y [dict get $trace_trunk $tap net] $net
  $iterm connect $net
  incr index
}
hold_trunk $trace_trunk {}

# ============================================================================
# Nets for the tree builder
# ============================================================================
# The ring clock gets a tree from its port, with the slices' pins as sinks.
detailed_placement
set ::clock_tree_ports [list ring_clk]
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
puts [format "  %-28s %8d" "buffers ahead of tap loads" $gate_buffers]
puts [format "  %-28s %8d" "macro clock pins detached" [llength $::macro_clock_pins]]
