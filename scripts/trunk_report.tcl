# ----------------------------------------------------------------------------
# trunk_report.tcl  share of each clock trunk's wire on its layers
# ----------------------------------------------------------------------------
# The trunk of a clock runs from its port to the last buffer above the leaf
# drivers. A leaf driver is a buffer, inverter or clock gate whose output
# reaches a sink (a register, a macro or any other cell). Each cell of the
# tree gets a height, 0 at a leaf driver and one more than its highest load
# above that, and the trunk is the port's net and the output nets of cells of
# height 2 and more, so that it ends at the inputs of the cells of height 1.

foreach name {TRUNK_DEF TRUNK_CLOCKS TRUNK_LAYERS TRUNK_SHARE TECH_LEF SC_LEF} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setting               $name is not set"
    exit 1
  }
}

# ============================================================================
# Layout
# ============================================================================
set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(TRUNK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_clock_cell { master_name } {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} $master_name]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ============================================================================
# Tree below a clock port
# ============================================================================
# Returns {driver height} pairs for each net of the tree, the port's driver
# named by the port.
proc tree_heights { port_net } {
  set order {}
  set frontier [list $port_net]
  set seen [dict create [$port_net getName] 1]
  array set loads {}
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      lappend order $net
      set loads($net) {}
      set has_sink 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set output [output_net $inst]
        if { [is_clock_cell [[$inst getMaster] getName]] && $output != "NULL" } {
          lappend loads($net) $output
          if { ![dict exists $seen [$output getName]] } {
            dict set seen [$output getName] 1
            lappend next $output
          }
        } else {
          set has_sink 1
        }
      }
      set sink($net) $has_sink
    }
    set frontier $next
  }

  # heights from the leaves up
  array set height {}
  foreach net [lreverse $order] {
    if { $sink($net) } {
      set height($net) 0
    } else {
      set highest -1
      foreach load $loads($net) {
        set highest [expr { max($highest, $height($load)) }]
      }
      set height($net) [expr { $highest + 1 }]
    }
  }
  set result {}
  foreach net $order {
    lappend result $net $height($net)
  }
  return $result
}

# One decoder serves every net.
set wire_decoder [odb::dbWireDecoder]

proc add_length { lengths_name layer length } {
  upvar $lengths_name lengths
  if { [dict exists $lengths $layer] } {
    set length [expr { [dict get $lengths $layer] + $length }]
  }
  dict set lengths $layer $length
}

# ============================================================================
# Wire of a net by layer
# ============================================================================
# Lengths of the path segments in um, by routing layer; vias and patches add
# none.
proc wire_by_layer { net } {
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $lengths
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set layer ""
  set last ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION \
           || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last != "" } {
        set length [expr { (abs([lindex $point 0] - [lindex $last 0]) \
          + abs([lindex $point 1] - [lindex $last 1])) / double($::units) }]
        add_length lengths $layer $length
      }
      set last $point
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
      set top [[$via getTopLayer] getName]
      set layer [expr { $layer == $top ? [[$via getBottomLayer] getName] : $top }]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      set via [$decoder getVia]
      set top [[$via getTopLayer] getName]
      set layer [expr { $layer == $top ? [[$via getBottomLayer] getName] : $top }]
    }
  }
  return $lengths
}

# ============================================================================
# Report
# ============================================================================
set share_target $::env(TRUNK_SHARE)
set trunk_layers $::env(TRUNK_LAYERS)
set failed 0
puts [format "Clock trunks, wire on %s, target %.0f%%" [join $trunk_layers " and "] \
  [expr { 100 * $share_target }]]
foreach clock $::env(TRUNK_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    puts [format "FAIL %-12s no port or net" $clock]
    incr failed
    continue
  }
  set nets {}
  set unrouted 0
  foreach {net height} [tree_heights [$bterm getNet]] {
    if { $height >= 2 } {
      lappend nets $net
    }
  }
  set lengths [dict create]
  foreach net $nets {
    set net_lengths [wire_by_layer $net]
    if { [dict size $net_lengths] == 0 } {
      incr unrouted
    }
    dict for {layer length} $net_lengths {
      add_length lengths $layer $length
    }
  }
  set total 0.0
  set on_layers 0.0
  dict for {layer length} $lengths {
    set total [expr { $total + $length }]
    if { $layer in $trunk_layers } {
      set on_layers [expr { $on_layers + $length }]
    }
  }

  puts ""
  puts [format "Clock %s: %d trunk nets, %d without wire, %.1f um of wire" $clock \
    [llength $nets] $unrouted $total]
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    puts [format "  %-6s %10.1f um %6.1f%%" $layer [dict get $lengths $layer] \
      [expr { $total > 0 ? 100 * [dict get $lengths $layer] / $total : 0 }]]
  }
  if { [llength $nets] == 0 || $total == 0 || $unrouted > 0 } {
    puts [format "FAIL %-12s no routed trunk (%d nets, %d without wire)" $clock [llength $nets] $unrouted]
    incr failed
    continue
  }
  set share [expr { $on_layers / $total }]
  set passed [expr { $share >= $share_target }]
  puts [format "%s %-12s %.1f%% of %.1f um on %s" [expr { $passed ? "PASS" : "FAIL" }] $clock \
    [expr { 100 * $share }] $total [join $trunk_layers " and "]]
  if { !$passed } {
    incr failed
  }
}

puts ""
puts "trunk_report: [expr { [llength $::env(TRUNK_CLOCKS)] - $failed }] passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
