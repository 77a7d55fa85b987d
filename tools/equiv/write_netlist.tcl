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

# Spare cells whose outputs reach nothing hold no function of the design,
# and neither do tie cells that feed only those, so both are left out. A
# spare that a fix has put to use stays in the proof with its tie cells.
proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL"} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
  }
  return $loads
}

set unused [dict create]
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [regexp {^spare_\d+_TIE_\d+$} $name]} {
    continue
  }
  if {[output_loads $inst] == 0} {
    dict set unused $name $inst
  } else {
    incr used
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_TIE_\d+$} [$inst getName]]} {
    continue
  }
  set feeds_used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $unused [[$load getInst] getName]]} {
        set feeds_used 1
      }
    }
  }
  if {!$feeds_used} {
    dict set unused [$inst getName] $inst
  }
}
dict for {name inst} $unused {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
puts "write_netlist: [dict size $unused] unused spare and tie cells left out, $used spares in use kept"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
