# ----------------------------------------------------------------------------
# build_top_case.tcl  small top layout for the floorplan check's cases
# ----------------------------------------------------------------------------
set slice_width  20.304
set slice_height 10.8

# A case may change the settings above and define a proc named mutate, which
# runs on the finished layout.
source $::env(CASE_FILE)

# ============================================================================
# Block
# ============================================================================
# The block stands in for the slice by name, with the slice's observation
# valid pin on its south edge and its scan pins on its west edge.
set lef $::env(CASE_BLOCK_LEF)
set channel [open $lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $channel "MACRO mtu_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $slice_width BY $slice_height ;"
proc lef_pin { channel name direction layer x0 y0 x1 y1 } {
  puts $channel "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $channel "        RECT $x0 $y0 $x1 $y1 ;\n    END\n  END $name"
}
lef_pin $channel obs_valid INPUT M3 5.013 0 5.031 0.2
for { set chain 0 } { $chain < 20 } { incr chain } {
  set y [expr { 0.012 + 0.192 * (2 * $chain + 2) }]
  lef_pin $channel "scan_in\[$chain\]" INPUT M4 0 [expr { $y - 0.012 }] 0.2 [expr { $y + 0.012 }]
  set y [expr { $y + 0.192 }]
  lef_pin $channel "scan_out\[$chain\]" OUTPUT M4 0 [expr { $y - 0.012 }] 0.2 [expr { $y + 0.012 }]
}
puts $channel "  OBS\n    LAYER M1 ;\n      RECT 0 0 $slice_width $slice_height ;\n  END\nEND mtu_slice\nEND LIBRARY"
close $channel

# ============================================================================
# Netlist
# ============================================================================
set ports {core_clk trace_clk ring_clk scan_en obs0_valid obs1_valid obs2_valid obs3_valid \
  scan_in scan_out}
set lines [list "module top_case ([join $ports {, }]);"]
lappend lines "  input core_clk, trace_clk, ring_clk, scan_en;"
lappend lines "  input obs0_valid, obs1_valid, obs2_valid, obs3_valid;"
lappend lines "  input \[84:0\] scan_in;" "  output \[84:0\] scan_out;"
for { set slice 0 } { $slice < 4 } { incr slice } {
  set bits "[expr { 20 * $slice + 19 }]:[expr { 20 * $slice }]"
  lappend lines "  mtu_slice u_slice$slice (.obs_valid(obs${slice}_valid),\
 .scan_in(scan_in\[$bits\]), .scan_out(scan_out\[$bits\]));"
}

# own chains: 80 to 82 on core_clk, 83 on trace_clk, 84 on ring_clk
foreach chain {80 81 82 83 84} clock {core_clk core_clk core_clk trace_clk ring_clk} {
  lappend lines "  SDFHx1_ASAP7_75t_L flop_$chain (.CLK($clock), .D(obs0_valid), .SE(scan_en),\
 .SI(scan_in\[$chain\]), .QN(scan_out\[$chain\]));"
}
lappend lines "endmodule"

set netlist $::env(OBJECTS_DIR)/top_case.v
set channel [open $netlist w]
puts $channel [join $lines \n]
close $channel

# ============================================================================
# Floorplan
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design top_case

set gap    8.64
set die_x  [expr { 3 * $gap + 2 * $slice_width }]
set die_y  [expr { 3 * $gap + 2 * $slice_height }]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_x $die_y] \
  -core_area [list 1.08 1.08 [expr { $die_x - 1.08 }] [expr { $die_y - 1.08 }]]
source $::env(MAKE_TRACKS)

# slices 0 and 1 in R0 below, 2 and 3 in MX above
set block [ord::get_db_block]
foreach slice {0 1 2 3} column {0 1 0 1} row {0 0 1 1} orientation {R0 R0 MX MX} {
  set x [expr { $gap + $column * ($slice_width + $gap) }]
  set y [expr { $gap + $row * ($slice_height + $gap) }]
  place_macro -macro_name u_slice$slice -location [list $x $y] -orientation $orientation -exact
  [$block findInst u_slice$slice] setPlacementStatus LOCKED
}

suppress_message PPL 70
foreach slice {0 1 2 3} column {0 1 0 1} edge_y [list 0 0 $die_y $die_y] {
  set x [expr { $gap + $column * ($slice_width + $gap) + 5.022 }]
  place_pin -pin_name obs${slice}_valid -layer M3 -location [list $x $edge_y] -force_to_die_boundary
}
set west {core_clk trace_clk ring_clk scan_en}
for { set bit 0 } { $bit < 85 } { incr bit } {
  lappend west "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set pitch [expr { ($die_y - 2.0) / [llength $west] }]
set index 0
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr { 1.0 + ($index + 0.5) * $pitch }]] \
    -force_to_die_boundary
  incr index
}
unsuppress_message PPL 70

# own flops in the west channel, clear of the slices' keep-outs
set units [$block getDbUnitsPerMicron]
set index 0
foreach chain {80 81 82 83 84} {
  set flop [$block findInst flop_$chain]
  $flop setLocation [expr { round(1.404 * $units) }] [expr { round((2.16 + 2.16 * $index) * $units) }]
  $flop setPlacementStatus PLACED
  incr index
}

if { [llength [info procs mutate]] > 0 } {
  mutate
}
write_def $::env(CASE_DEF)
