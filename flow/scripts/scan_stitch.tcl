# ----------------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by location
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/scan_cells.tcl

# ============================================================================
# First placement
# ============================================================================
global_placement -density [place_density_with_lb_addon]

# ============================================================================
# Clock domain of each scan flop
# ============================================================================
# The clock pin is traced back through buffers, inverters and clock gates to
# the clock port that drives it.
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

proc clock_port { net } {
  global clock_port_of_net
  if { [info exists clock_port_of_net($net)] } {
    return $clock_port_of_net($net)
  }
  set port ""
  lassign [net_driver $net] kind driver
  if { $kind == "port" } {
    set port $driver
  } elseif { $kind == "cell" } {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set port [clock_port [[$inst findITerm A] getNet]]
    }
  }
  set clock_port_of_net($net) $port
  return $port
}

set block [ord::get_db_block]
array unset domain_flops
foreach inst [$block getInsts] {
  if { ![is_scan_master [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { $port == "" } {
    error "scan flop [$inst getName] has a clock that no port drives"
  }
  lappend domain_flops($port) $inst
}

# ============================================================================
# Chains by location
# ============================================================================
# A domain's flops are cut into bands of equal count from south to north.
# Each chain runs east along the lower half of its band and back west along
# the upper half, so both of its ends lie near the west edge.
proc chain_order { flops chain_count } {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 2 [lsort -integer -index 1 $located]]
  set total [llength $located]
  set chains {}
  set first 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
    set band [lrange $located $first [expr { $first + $length - 1 }]]
    set half [expr { $length / 2 }]
    set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr { $half - 1 }]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $lower $upper] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
    incr first $length
  }
  return $chains
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# The port's old net held only the constant tie of the RTL.
proc connect_output_port { port_name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$inst getMaster] getName]] } {
        set in_use 0
        foreach other [$inst getITerms] {
          if { [$other getNet] != "NULL" && ![$other isSpecial] } {
            set in_use 1
          }
        }
        if { !$in_use } {
          odb::dbInst_destroy $inst
        }
      }
    }
    odb::dbNet_destroy $old_net
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain domain length: flops from scan_in to scan_out; each stage inverts (QN to SI)"
set summary {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain range
  lassign [split $range -] first_chain last_chain
  if { $last_chain == "" } {
    set last_chain $first_chain
  }
  if { ![info exists domain_flops($domain)] } {
    error "no scan flop is clocked from $domain"
  }
  set chain_count [expr { $last_chain - $first_chain + 1 }]
  set chain $first_chain
  foreach order [chain_order $domain_flops($domain) $chain_count] {
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $order 0] findITerm SI] connect $scan_in
    for { set index 1 } { $index < [llength $order] } { incr index } {
      set previous [lindex $order [expr { $index - 1 }]]
      [[lindex $order $index] findITerm SI] connect [output_net $previous]
    }
    connect_output_port "scan_out\[$chain\]" [output_net [lindex $order end]]

    puts $chain_file "chain $chain $domain [llength $order]"
    foreach inst $order {
      puts $chain_file "  [$inst getName]"
    }
    lappend summary [list $chain $domain [llength $order] [[lindex $order 0] getName] \
      [[lindex $order end] getName]]
    incr chain
  }
  unset domain_flops($domain)
}
close $chain_file

if { [array size domain_flops] > 0 } {
  error "scan flops of [array names domain_flops] belong to no chain"
}

puts "Scan chains"
puts [format "  %5s  %-10s %7s  %s" chain domain length "first / last flop"]
foreach row $summary {
  lassign $row chain domain length first last
  puts [format "  %5d  %-10s %7d  %s / %s" $chain $domain $length $first $last]
}
