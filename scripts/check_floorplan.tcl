# ----------------------------------------------------------------------------
# check_floorplan.tcl  floorplan and scan targets of a layout
# ----------------------------------------------------------------------------

# ============================================================================
# Targets
# ============================================================================
# The top's outline follows from its slices and channels, so it has no
# starting utilization to meet.
#                     utilization  tolerance  top layer
set targets(mtu_slice) {0.58       0.010      M6}
set targets(mtu_top)   {none       none       M7}

# Own scan chains: clock port, first and last chain
set chain_targets(mtu_slice) {core_clk 0 18  ring_clk 19 19}
set chain_targets(mtu_top)   {core_clk 80 82 trace_clk 83 83 ring_clk 84 84}

# Scan ports that pass through to the hardened slices at the top
set passed_chains(mtu_slice) 0
set passed_chains(mtu_top)   80

set least_keep_out_um 2.0
set chain_spread      0.01
set link_span         0.30

# The flow's settings come from the environment of the stock flow's run target.
foreach name {CHECK_LEVEL CHECK_STAGE CHECK_DEF TECH_LEF SC_LEF} {
  if { ![info exists ::env($name)] } {
    error "check_floorplan: $name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if { ![info exists targets($level)] } {
  error "check_floorplan: no targets for level $level"
}
if { $stage ni {floorplan placed final} } {
  error "check_floorplan: unknown stage $stage"
}
lassign $targets($level) target_utilization tolerance top_layer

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
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set results {}
proc record { passed name detail } {
  global results
  lappend results [list $passed $name $detail]
  puts [format "%s %-24s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
}

proc finish { } {
  global results
  set passed 0
  set failed 0
  foreach result $results {
    if { [lindex $result 0] } {
      incr passed
    } else {
      incr failed
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

proc um { value } {
  global units
  return [expr { double($value) / $units }]
}

proc layer_number { name } {
  global tech
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    error "check_floorplan: no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc is_repeater { master_name } {
  return [regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master_name]
}

proc is_macro { inst } {
  return [[$inst getMaster] isBlock]
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    return "(unset)"
  }
  return $::env($name)
}

# ============================================================================
# Flow settings
# ============================================================================
set max_layer [setting MAX_ROUTING_LAYER]
record [expr { $max_layer == $top_layer }] routing_layer_setting \
  "MAX_ROUTING_LAYER $max_layer, target $top_layer"

set utilization_setting [setting STARTING_UTILIZATION]
if { $target_utilization == "none" } {
  puts "SKIP utilization_setting      the outline of $level is not sized by a utilization"
} else {
  record [expr { [string is double -strict $utilization_setting]
                 && abs($utilization_setting - $target_utilization) < 1e-6 }] \
    utilization_setting "STARTING_UTILIZATION $utilization_setting, target $target_utilization"
}

set expected_chains {}
foreach { port first last } $chain_targets($level) {
  lappend expected_chains "$port:$first[expr { $last == $first ? {} : "-$last" }]"
}
record [expr { [setting SCAN_CHAINS] == $expected_chains }] chain_setting \
  "SCAN_CHAINS [setting SCAN_CHAINS], target $expected_chains"

# The final database is held to the spare cell plan alone.
if { $stage == "final" } {
  source [file join [file dirname [info script]] check_spares.tcl]
  finish
}

# ============================================================================
# Starting utilization
# ============================================================================
set row_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { $row_box == {} } {
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $row_box x0 y0 x1 y1
    set row_box [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  }
}
if { $row_box == {} } {
  error "check_floorplan: the layout has no rows"
}
lassign $row_box core_x0 core_y0 core_x1 core_y1

if { $stage == "floorplan" && $target_utilization == "none" } {
  puts "SKIP starting_utilization     the outline of $level is not sized by a utilization"
} elseif { $stage == "floorplan" } {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
  set core_area [expr { double($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  set utilization [expr { $used / $core_area }]
  record [expr { abs($utilization - $target_utilization) <= $tolerance }] starting_utilization \
    [format "%.4f, target %.2f +- %.3f" $utilization $target_utilization $tolerance]
}

# ============================================================================
# Macros
# ============================================================================
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
record [expr { [string is double -strict $halo_x] && [string is double -strict $halo_y]
               && $halo_x >= $least_keep_out_um && $halo_y >= $least_keep_out_um }] \
  keep_out_setting "MACRO_ROWS_HALO_X $halo_x, _Y $halo_y, least $least_keep_out_um um"
if { ![string is double -strict $halo_x] || ![string is double -strict $halo_y] } {
  set halo_x $least_keep_out_um
  set halo_y $least_keep_out_um
}

set macros {}
set wrong_orientation {}
foreach inst [$block getInsts] {
  if { ![is_macro $inst] } {
    continue
  }
  lappend macros $inst
  set master_name [[$inst getMaster] getName]
  set allowed [expr { $master_name == "mtu_slice" ? {R0 MX} : {R0 MY} }]
  if { [$inst getOrient] ni $allowed } {
    lappend wrong_orientation "[$inst getName] [$inst getOrient]"
  }
}
record [expr { [llength $wrong_orientation] == 0 }] macro_orientation \
  "[llength $macros] macros, wrong: [lrange $wrong_orientation 0 4]"

# A macro's keep-out is its halo, in which no standard cell may lie.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] \
    [expr { [$box xMin] - round($halo_x * $units) }] [expr { [$box yMin] - round($halo_y * $units) }] \
    [expr { [$box xMax] + round($halo_x * $units) }] [expr { [$box yMax] + round($halo_y * $units) }]]
}
set intruders {}
foreach inst [$block getInsts] {
  if { [is_macro $inst] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
record [expr { [llength $intruders] == 0 }] macro_keep_out \
  "[llength $intruders] cells in keep-outs [lrange $intruders 0 2]"

if { $level == "mtu_slice" } {
  set middle [expr { ($core_y0 + $core_y1) / 2 }]
  set south_macros {}
  foreach inst $macros {
    if { [[$inst getBBox] yMin] < $middle } {
      lappend south_macros [$inst getName]
    }
  }
  record [expr { [llength $south_macros] == 0 }] macro_north_band \
    "macros below the core's middle: [lrange $south_macros 0 4]"
}

# ============================================================================
# Pins
# ============================================================================
# Each pin's edge is the die edge that its shape touches.
proc pin_edge { bterm } {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] <= [$die yMin] } { return south }
      if { [$box yMax] >= [$die yMax] } { return north }
      if { [$box xMin] <= [$die xMin] } { return west }
      if { [$box xMax] >= [$die xMax] } { return east }
    }
  }
  return none
}

proc pin_layer_and_x { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
  }
  return {none 0}
}

# Edge by port name; the top's observation ports follow their slice's row.
proc wanted_edge { level name } {
  if { [regexp {^obs([0-3])?_} $name match slice] } {
    if { $level == "mtu_top" && $slice in {2 3} } {
      return north
    }
    return south
  }
  if { $level == "mtu_slice" && ([string match chunk_* $name] || $name == "core_clk") } {
    return north
  }
  return west
}

# Lane key of an observation pin: its slice, then its lane.
proc lane_key { name } {
  if { [regexp {^obs([0-3])?_addr\[([0-9]+)\]$} $name match slice bit] } {
    return [list [expr { $slice == "" ? 0 : $slice }] [expr { $bit / 48 }]]
  }
  if { [regexp {^obs([0-3])?_mask\[([0-9]+)\]$} $name match slice bit] } {
    return [list [expr { $slice == "" ? 0 : $slice }] $bit]
  }
  return {}
}

set wrong_edge {}
set wrong_layer {}
set link_pins {}
set top_number [layer_number $top_layer]
array unset edge_pins
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  lassign [pin_layer_and_x $bterm] layer x
  if { $edge != [wanted_edge $level $name] } {
    lappend wrong_edge "$name $edge"
  }
  if { $layer == "none" || [layer_number $layer] > $top_number
       || ([string match obs* $name] && $layer ni {M3 M5}) } {
    lappend wrong_layer "$name $layer"
  }
  set key [lane_key $name]
  if { $key != {} } {
    lappend edge_pins($edge) [list $x $key $name]
  }
  if { $level == "mtu_slice" && ([string match chunk_* $name] || $name == "core_clk") } {
    lappend link_pins [list $x $name]
  }
}
record [expr { [llength $wrong_edge] == 0 }] pin_edges \
  "[llength $wrong_edge] pins off their edge [lrange $wrong_edge 0 4]"
record [expr { [llength $wrong_layer] == 0 }] pin_layers \
  "[llength $wrong_layer] pins off M3/M5 or above $top_layer [lrange $wrong_layer 0 4]"

# West to east the keys never fall, so each lane's pins lie together.
set out_of_order {}
foreach edge [array names edge_pins] {
  set previous {}
  foreach entry [lsort -integer -index 0 $edge_pins($edge)] {
    lassign $entry x key name
    if { $previous != {} } {
      lassign $previous previous_key previous_name
      if { [lindex $key 0] < [lindex $previous_key 0]
           || ([lindex $key 0] == [lindex $previous_key 0] && [lindex $key 1] < [lindex $previous_key 1]) } {
        lappend out_of_order "$name after $previous_name"
      }
    }
    set previous [list $key $name]
  }
}
record [expr { [llength $out_of_order] == 0 }] lane_order \
  "[llength $out_of_order] observation pins out of lane order [lrange $out_of_order 0 2]"

# The slice's link pins and core_clk lie in the middle of the north edge.
if { $level == "mtu_slice" } {
  set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  set reach  [expr { $link_span / 2 * ([$die xMax] - [$die xMin]) }]
  set far {}
  foreach entry $link_pins {
    lassign $entry x name
    if { abs($x - $middle) > $reach } {
      lappend far $name
    }
  }
  record [expr { [llength $link_pins] > 0 && [llength $far] == 0 }] link_middle \
    "[llength $link_pins] link and clock pins, [llength $far] outside the middle [expr { round(100 * $link_span) }]% [lrange $far 0 4]"
}

# ============================================================================
# Supply layers
# ============================================================================
set supply_layers {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { [$box isVia] } {
        continue
      }
      dict set supply_layers [$layer getName] 1
    }
  }
}
set supply_top 0
set supply_top_name none
foreach name [dict keys $supply_layers] {
  if { [layer_number $name] > $supply_top } {
    set supply_top [layer_number $name]
    set supply_top_name $name
  }
}
if { $level == "mtu_slice" } {
  record [expr { $supply_top > 0 && $supply_top <= $top_number }] supply_layers \
    "grid on [lsort [dict keys $supply_layers]], highest allowed $top_layer"
}

# ============================================================================
# Scan chains
# ============================================================================
if { $stage == "placed" } {

  # Clock port that reaches a pin through repeaters and clock gates
  proc clock_port { net } {
    global clock_of_net
    if { [info exists clock_of_net($net)] } {
      return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { $port != "" || ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match ICG* $master_name] } {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif { [is_repeater $master_name] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            set port [clock_port [$input getNet]]
          }
        }
      }
    }
    set clock_of_net($net) $port
    return $port
  }

  proc flop_domain { inst } {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" } {
      return ""
    }
    return [clock_port [$clock getNet]]
  }

  # Where a net leads through repeaters: scan inputs and scan output ports
  proc scan_successors { net } {
    set found {}
    set frontier [list $net]
    set seen {}
    while { [llength $frontier] > 0 } {
      set next {}
      foreach current $frontier {
        if { [dict exists $seen $current] } {
          continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
          if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
            lappend found [list port [$bterm getName]]
          }
        }
        foreach iterm [$current getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          if { [is_repeater $master_name] } {
            foreach output [$inst getITerms] {
              if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
                lappend next [$output getNet]
              }
            }
          } elseif { [[$iterm getMTerm] getName] == "SI" } {
            lappend found [list flop $inst]
          }
        }
      }
      set frontier $next
    }
    return $found
  }

  # A synchronizer's first stage takes its D straight from another clock
  # domain's flop or from a raw reset port.
  proc is_first_stage { inst } {
    set data [$inst findITerm D]
    if { $data == "NULL" || [$data getNet] == "NULL" } {
      return 0
    }
    set net [$data getNet]
    for { set hops 0 } { $hops < 16 } { incr hops } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return [string match *rst_n [$bterm getName]]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "" } {
        return 0
      }
      set source [$driver getInst]
      set master_name [[$source getMaster] getName]
      if { [$source findITerm CLK] != "NULL" && ![string match ICG* $master_name] } {
        return [expr { [flop_domain $source] != [flop_domain $inst] }]
      }
      if { ![is_repeater $master_name] } {
        return 0
      }
      set net ""
      foreach input [$source getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          set net [$input getNet]
        }
      }
      if { $net == "" } {
        return 0
      }
    }
    return 0
  }

  set chain_rows {}
  set chain_faults {}
  set core_lengths {}
  foreach { port first last } $chain_targets($level) {
    for { set chain $first } { $chain <= $last } { incr chain } {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
        lappend chain_faults "chain $chain has no scan_in net"
        continue
      }
      set net    [$scan_in getNet]
      set length 0
      set domains {}
      set end    ""
      set last_flop ""
      set visited {}
      while { 1 } {
        set successors [scan_successors $net]
        if { [llength $successors] != 1 } {
          lappend chain_faults "chain $chain breaks after $length flops ([llength $successors] successors)"
          break
        }
        lassign [lindex $successors 0] kind item
        if { $kind == "port" } {
          set end $item
          break
        }
        if { [dict exists $visited $item] } {
          lappend chain_faults "chain $chain loops"
          break
        }
        dict set visited $item 1
        incr length
        dict set domains [flop_domain $item] 1
        set last_flop $item
        set output [$item findITerm QN]
        if { $output == "NULL" } {
          set output [$item findITerm Q]
        }
        if { $output == "NULL" || [$output getNet] == "NULL" } {
          lappend chain_faults "chain $chain stops at [$item getName]"
          break
        }
        set net [$output getNet]
      }
      if { $end != "" && $end != "scan_out\[$chain\]" } {
        lappend chain_faults "chain $chain ends at $end"
      }
      if { [dict keys $domains] != [list $port] } {
        lappend chain_faults "chain $chain is clocked by [dict keys $domains], not $port"
      }
      if { $last_flop != "" && [is_first_stage $last_flop] } {
        lappend chain_faults "chain $chain ends on the first stage [$last_flop getName]"
      }
      if { $length == 0 } {
        lappend chain_faults "chain $chain holds no flop"
      }
      if { $port == "core_clk" } {
        lappend core_lengths $length
      }
      lappend chain_rows [list $chain $port $length]
    }
  }

  # Whether a net is driven from the scan_en port through repeaters
  proc from_scan_enable { net } {
    while { $net != "NULL" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return [expr { [$bterm getName] == "scan_en" }]
        }
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "NULL" || ![is_repeater [[$driver getMaster] getName]] } {
        return 0
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }

  # A two-input AND whose other input comes from scan_en passes the chain on,
  # since the top holds the slices' scan pins at 0 outside shift.
  proc scan_gate_passes { inst iterm } {
    if { ![string match AND2x* [[$inst getMaster] getName]] } {
      return 0
    }
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getMTerm] != [$iterm getMTerm] } {
        return [from_scan_enable [$other getNet]]
      }
    }
    return 0
  }

  # Pins and output ports that a net reaches through repeaters and scan gates
  proc reached_pins { net } {
    set found {}
    set frontier [list $net]
    while { [llength $frontier] > 0 } {
      set next {}
      foreach current $frontier {
        foreach bterm [$current getBTerms] {
          if { [$bterm getIoType] == "OUTPUT" } {
            lappend found [$bterm getName]
          }
        }
        foreach iterm [$current getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [is_repeater [[$inst getMaster] getName]] || [scan_gate_passes $inst $iterm] } {
            foreach output [$inst getITerms] {
              if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
                lappend next [$output getNet]
              }
            }
          } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      set frontier $next
    }
    return $found
  }

  # The top passes chains 0 to 79 to its slices, 20 to a slice in the order
  # of the slices' names.
  set slice_names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "mtu_slice" } {
      lappend slice_names [$inst getName]
    }
  }
  set slice_names [lsort -dictionary $slice_names]
  for { set chain 0 } { $chain < $passed_chains($level) } { incr chain } {
    set slice [lindex $slice_names [expr { $chain / 20 }]]
    set inner [expr { $chain % 20 }]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set into {}
    if { $scan_in != "NULL" && [$scan_in getNet] != "NULL" } {
      set into [reached_pins [$scan_in getNet]]
    }
    if { $into != [list "$slice/scan_in\[$inner\]"] } {
      lappend chain_faults "scan_in\[$chain\] reaches [lrange $into 0 2], not $slice/scan_in\[$inner\]"
    }
    set out_of {}
    set slice_inst [$block findInst $slice]
    if { $slice_inst != "NULL" } {
      set pin [$slice_inst findITerm "scan_out\[$inner\]"]
      if { $pin != "NULL" && [$pin getNet] != "NULL" } {
        set out_of [reached_pins [$pin getNet]]
      }
    }
    if { $out_of != [list "scan_out\[$chain\]"] } {
      lappend chain_faults "$slice/scan_out\[$inner\] reaches [lrange $out_of 0 2], not scan_out\[$chain\]"
    }
  }

  set spread 0
  if { [llength $core_lengths] > 1 } {
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr { $longest - $shortest }]
    if { $spread > max(1, ceil($chain_spread * $longest)) } {
      lappend chain_faults "core chains from $shortest to $longest flops"
    }
  }

  # Spare flops stay off the chains, with their scan inputs tied.
  set scan_flops 0
  set spare_flops 0
  set unchained {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if { $si != "NULL" && [string match spare_* [$inst getName]] } {
      incr spare_flops
      set si_net [$si getNet]
      set si_driver ""
      if { $si_net != "NULL" } {
        foreach iterm [$si_net getITerms] {
          if { [$iterm isOutputSignal] } {
            set si_driver [[[$iterm getInst] getMaster] getName]
          }
        }
      }
      if { ![string match TIE* $si_driver] } {
        lappend chain_faults "spare flop [$inst getName] takes its scan input from [expr { $si_driver == {} ? {no cell} : $si_driver }]"
      }
    } elseif { $si != "NULL" } {
      incr scan_flops
      if { [$si getNet] == "NULL" } {
        lappend unchained [$inst getName]
      }
    }
  }
  if { [llength $unchained] > 0 } {
    lappend chain_faults "[llength $unchained] scan flops on no chain [lrange $unchained 0 2]"
  }

  set chained 0
  foreach row $chain_rows {
    incr chained [lindex $row 2]
  }
  record [expr { [llength $chain_faults] == 0 }] scan_chains \
    "[llength $chain_rows] chains, $chained of $scan_flops scan flops, $spare_flops spare flops off the chains, core spread $spread, [expr { $passed_chains($level) }] passed to slices [lrange $chain_faults 0 3]"
  foreach row $chain_rows {
    puts [format "     chain %2d  %-10s %6d" {*}$row]
  }
}

# ============================================================================
# Verdict
# ============================================================================
finish
