# ----------------------------------------------------------------------------
# write_netlist.tcl  netlist of a layout database for the proof
# ----------------------------------------------------------------------------
foreach name {EQUIV_DATABASE EQUIV_NETLIST} {
  if {![info exists ::env($name)]} {
    error "write_netlist: $name is not set"
  }
}
read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# Masters with supply pins alone (taps, fillers, decaps) carry no logic and
# have no Liberty, so their instances are left out.
set physical {}
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![dict exists $used $name]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical $name
    }
  }
}

set left_out 0
foreach name $physical {
  incr left_out [dict get $used $name]
}
set kinds [expr {[llength $physical] == 1 ? "1 cell" : "[llength $physical] cells"}]
puts "write_netlist: [$block getName] [llength [$block getInsts]] instances,\
 $left_out of them of $kinds without logic left out"
puts "write_netlist: cells left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
