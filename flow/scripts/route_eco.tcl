# ----------------------------------------------------------------------------
# route_eco.tcl  hold buffers taken off paths short of setup
# ----------------------------------------------------------------------------
# Hold repair before routing pads the observation inputs for the fast
# corner, and the routed layout then left a few of them a few ps short of
# setup at the slow corner while they held over 20 ps of hold slack at the
# fast one. On the routed and extracted layout, each endpoint short of
# ROUTE_ECO_SETUP_PS at the slow corner loses the hold buffers on its path,
# nearest the endpoint first, as long as its hold slack at each corner, under
# that corner's derates, stays above ROUTE_ECO_HOLD_PS after the buffer's
# delay there. The corners are named slow and fast, as their roles.
# The nets are then routed again.
source $::env(LAYOUT_SCRIPTS)/repair_corners.tcl

set setup_aim $::env(ROUTE_ECO_SETUP_PS)
set hold_aim  $::env(ROUTE_ECO_HOLD_PS)
set block     [ord::get_db_block]

# The session holds both corners, and each takes the extracted parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/route_eco.spef
}

# ============================================================================
# Endpoints short of setup
# ============================================================================
read_constraints slow
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $setup_aim] {
  set pin [get_property $path endpoint]
  lappend endpoints [get_full_name $pin]
  set ::route_eco_pins([get_full_name $pin]) $pin
}
puts "Route ECO: [llength $endpoints] endpoints under $setup_aim ps of setup slack"

# Hold buffers on each endpoint's latest path, nearest the endpoint first.
# A buffer kept from repair (dont_touch, as on a port's net at the top) is
# left as it is.
proc hold_buffers { endpoint } {
  set path [lindex [find_timing_paths -to $::route_eco_pins($endpoint) -path_delay max -corner slow] 0]
  set buffers {}
  foreach point [get_property $path points] {
    if { [regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> inst] \
           && ![[[ord::get_db_block] findInst $inst] isDoNotTouch] } {
      set buffers [linsert $buffers 0 $inst]
    }
  }
  return $buffers
}

# Delay of each buffer on the earliest path at one corner, and the path's
# hold slack
proc hold_view { endpoint corner } {
  set path [lindex [find_timing_paths -to $::route_eco_pins($endpoint) -path_delay min -corner $corner] 0]
  set view [dict create slack [get_property $path slack]]
  set last ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if { [regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> inst] && $last != "" } {
      dict set view $inst [expr { $arrival - $last }]
    }
    set last $arrival
  }
  return $view
}

set candidates [dict create]
foreach endpoint $endpoints {
  set buffers [hold_buffers $endpoint]
  if { [llength $buffers] > 0 } {
    dict set candidates $endpoint $buffers
  }
}

set views [dict create]
foreach role {fast slow} {
  read_constraints $role
  dict for {endpoint buffers} $candidates {
    dict set views $endpoint $role [hold_view $endpoint $role]
  }
}

# ============================================================================
# Buffers to take off
# ============================================================================
read_constraints slow
set removed {}
dict for {endpoint buffers} $candidates {
  set setup [get_property [lindex [find_timing_paths -to $::route_eco_pins($endpoint) -path_delay max -corner slow] 0] slack]
  set slack(fast) [dict get $views $endpoint fast slack]
  set slack(slow) [dict get $views $endpoint slow slack]
  foreach buffer $buffers {
    if { $setup >= $setup_aim || $buffer in $removed } {
      break
    }
    set fits 1
    foreach role {fast slow} {
      set view [dict get $views $endpoint $role]
      if { ![dict exists $view $buffer] \
             || $slack($role) - [dict get $view $buffer] < $hold_aim } {
        set fits 0
      }
    }
    if { !$fits } {
      break
    }
    foreach role {fast slow} {
      set slack($role) [expr { $slack($role) - [dict get $views $endpoint $role $buffer] }]
    }
    set setup [expr { $setup + [dict get $views $endpoint slow $buffer] }]
    lappend removed $buffer
  }
  puts [format "Route ECO: %-48s hold %6.1f fast %6.1f slow, setup about %6.1f" \
    $endpoint $slack(fast) $slack(slow) $setup]
}

# ============================================================================
# Removal and routing
# ============================================================================
puts "Route ECO: [llength $removed] hold buffers taken off"
if { [llength $removed] > 0 } {
  set nets {}
  foreach name $removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}

# ============================================================================
# Sizing of the last setup and slew misses, and hold at the slow corner
# ============================================================================
# The layout is extracted again. Data nets over their slew limit at the slow
# corner are repaired, and what is still short of ROUTE_ECO_SIZE_PS of setup
# there is sized up: setup repair adds no buffer and clones no gate, so that
# the routed nets keep their pins. Ends short of ROUTE_ECO_HOLD_PS of hold at
# the slow corner then get a buffer. The new cells, the resized ones and
# those that the legalizer moves have their nets routed again; all other
# cells stay locked where they stand.
set size_aim $::env(ROUTE_ECO_SIZE_PS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/route_eco_size.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/route_eco_size.spef
}

proc worst_slack { role delay } {
  read_constraints $role
  set path [lindex [find_timing_paths -path_delay $delay -corner $role -sort_by_slack] 0]
  if { $path == "" } {
    return "none"
  }
  return "[format %.1f [get_property $path slack]] ([get_full_name [get_property $path endpoint]])"
}

proc cell_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

set hold_before  [worst_slack fast min]
set slow_hold_before [worst_slack slow min]
set setup_before [worst_slack slow max]
read_constraints slow

# Where ROUTE_ECO_FASTER_HOLD is set, each hold buffer on the latest path of
# an end still short of ROUTE_ECO_SETUP_PS at the slow corner takes the next
# faster threshold voltage of the same cell, whose layout is the same, as
# long as that end keeps ROUTE_ECO_HOLD_PS of hold at both corners, each
# under its own derates.
proc faster_masters { name } {
  set faster {}
  foreach {from to} {_R _L _L _SL} {
    if { [regsub "${from}\$" $name $to name] } {
      lappend faster $name
    }
  }
  return $faster
}

proc end_slack { pin delay corner } {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0] slack]
}

set swapped 0
if { [info exists ::env(ROUTE_ECO_FASTER_HOLD)] && $::env(ROUTE_ECO_FASTER_HOLD) } {
  set db [ord::get_db]
  set short_pins {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $setup_aim] {
    lappend short_pins [get_property $path endpoint]
  }
  foreach pin $short_pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    set buffers {}
    foreach point [get_property $path points] {
      if { [regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> inst] } {
        set buffers [linsert $buffers 0 $inst]
      }
    }
    foreach name $buffers {
      if { [end_slack $pin max slow] >= $setup_aim } {
        break
      }
      set inst [$block findInst $name]
      if { [$inst isDoNotTouch] } {
        continue
      }
      foreach master_name [faster_masters [[$inst getMaster] getName]] {
        set was [$inst getMaster]
        set master [$db findMaster $master_name]
        if { $master == "NULL" } {
          continue
        }
        $inst swapMaster $master
        read_constraints fast
        set hold_fast [end_slack $pin min fast]
        read_constraints slow
        if { $hold_fast < $hold_aim || [end_slack $pin min slow] < $hold_aim } {
          $inst swapMaster $was
          break
        }
        incr swapped
      }
    }
    read_constraints fast
    set hold_fast [end_slack $pin min fast]
    read_constraints slow
    puts [format "Route ECO: %-48s setup %6.1f, hold %6.1f fast %6.1f slow after faster hold buffers" \
      [get_full_name $pin] [end_slack $pin max slow] $hold_fast [end_slack $pin min slow]]
  }
}
puts "Route ECO: $swapped hold buffers made faster"
set before [cell_places $block]

global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $size_aim -sequence "sizeup,swap" \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

# Ends short of hold at the slow corner, under its derates, get a buffer at
# the register's data pin where their setup slack there pays for it twice.
read_constraints slow
set hold_cell $::env(ROUTE_ECO_HOLD_CELL)
set padded 0
foreach path [find_timing_paths -path_delay min -corner slow -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $hold_aim] {
  set pin   [get_property $path endpoint]
  set hold  [get_property $path slack]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  if { $setup < $::env(ROUTE_ECO_HOLD_SETUP_PS) } {
    puts [format "Route ECO: %-48s hold %6.1f at the slow corner, setup %6.1f: no room" \
      [get_full_name $pin] $hold $setup]
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -buffer_name eco_hold -net_name eco_hold_net
  incr padded
  puts [format "Route ECO: %-48s hold %6.1f at the slow corner, setup %6.1f: padded" \
    [get_full_name $pin] $hold $setup]
}
puts "Route ECO: $padded ends padded for hold at the slow corner"

# Only new and resized cells may move while they are legalized.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    lappend resized $name
  }
}
set status [dict create]
foreach inst [$block getInsts] {
  if { [$inst getName] ni $resized && [$inst isPlaced] && ![$inst isFixed] } {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name was} $status {
  [$block findInst $name] setPlacementStatus $was
}

set changed {}
set nets {}
dict for {name place} [cell_places $block] {
  if { ![dict exists $before $name] || [dict get $before $name] != $place } {
    lappend changed $name
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
  }
}
puts "Route ECO: [llength $changed] cells sized or moved: [lsort $changed]"
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if { [llength $changed] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_size_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/route_eco_size.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/route_eco_size.spef
  }
}
puts "Route ECO: worst setup at the slow corner $setup_before -> [worst_slack slow max] ps,\
  worst hold at the fast corner $hold_before -> [worst_slack fast min] ps,\
  at the slow corner $slow_hold_before -> [worst_slack slow min] ps"
