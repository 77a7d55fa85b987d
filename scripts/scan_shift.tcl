# ----------------------------------------------------------------------------
# scan_shift.tcl  netlist of a placed layout for shift simulation
# ----------------------------------------------------------------------------
foreach name {SCAN_DEF SCAN_NETLIST TECH_LEF SC_LEF} {
  if { ![info exists ::env($name)] } {
    error "scan_shift: $name is not set"
  }
}
if { ![file exists $::env(SCAN_DEF)] } {
  error "scan_shift: no placed layout $::env(SCAN_DEF)"
}

set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}

read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
