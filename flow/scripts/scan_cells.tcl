# ----------------------------------------------------------------------------
# scan_cells.tcl  scan twins and synchronizer flops
# ----------------------------------------------------------------------------

# Instance names of the synchronizer modules, as written in the RTL
proc synchronizer_instance_names { } {
  set names {}
  foreach file [glob -nocomplain $::env(RTL_DIR)/*.v $::env(RTL_DIR)/*.sv] {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    foreach module $::env(SYNCHRONIZER_MODULES) {
      set pattern "\\m${module}\\s*(?:#\\s*\\((?:\[^;\]*?)\\))?\\s*(\\w+)\\s*\\("
      foreach {match name} [regexp -all -inline $pattern $text] {
        lappend names $name
      }
    }
  }
  if { [llength $names] == 0 } {
    error "no instance of $::env(SYNCHRONIZER_MODULES) found in $::env(RTL_DIR)"
  }
  return [lsort -unique $names]
}

# A flop of a synchronizer sits below one of its instances in the flat name
proc is_synchronizer_flop { instance_name synchronizer_names } {
  foreach name $synchronizer_names {
    set pattern "(^|\[./\])${name}(\\\\?\\\[\[0-9\]+\\\\?\\\])?\[./\]"
    if { [regexp $pattern $instance_name] } {
      return 1
    }
  }
  return 0
}

# Scan twin of a plain flop: DFFHQNxN becomes SDFHxN of the same Vt
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name match drive vt] } {
    return "SDFHx${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

proc is_register_master { master_name } {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc is_scan_master { master_name } {
  return [regexp {^SDFH} $master_name]
}
