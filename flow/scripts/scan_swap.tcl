# ----------------------------------------------------------------------------
# scan_swap.tcl  plain flops to scan flops after the floorplan
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/scan_cells.tcl

set db            [ord::get_db]
set block         [ord::get_db_block]
set scan_enable   [[$block findBTerm scan_en] getNet]
set synchronizers [synchronizer_instance_names]

# ============================================================================
# Swap
# ============================================================================
# The scan twin has two more pins, so the flop is rebuilt under its own name
# rather than swapped in place. SI stays open until the chains are stitched.
set swapped       0
set kept          0
set unscannable   {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![is_register_master $master_name] || [is_scan_master $master_name] } {
    continue
  }
  if { [is_synchronizer_flop [$inst getName] $synchronizers] } {
    incr kept
    continue
  }
  set twin [scan_twin $master_name]
  if { $twin == "" } {
    lappend unscannable "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if { [llength $unscannable] > 0 } {
  puts "Registers without a scan twin:"
  foreach entry [lrange $unscannable 0 19] {
    puts "  $entry"
  }
  error "[llength $unscannable] registers have no scan twin"
}

# ============================================================================
# Clock gates
# ============================================================================
set gates_off_scan 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm SE] getNet] != $scan_enable } {
      puts "Clock gate [$inst getName] has SE off scan_en"
      incr gates_off_scan
    }
  }
}

puts "Scan swap"
puts [format "  %-36s %8d" "flops swapped for scan twins" $swapped]
puts [format "  %-36s %8d" "synchronizer flops kept plain" $kept]
puts [format "  %-36s %8d" "clock gates with SE off scan_en" $gates_off_scan]
