# ----------------------------------------------------------------------------
# build_case.tcl  small layout for the floorplan check's cases
# ----------------------------------------------------------------------------
set case_utilization 0.58
set case_width       40.014
set case_height      60.480
set chain_count      20
set flops_per_chain  2

# A case may change the settings above and define a proc named mutate, which
# runs on the finished layout.
source $::env(CASE_FILE)

# ============================================================================
# Netlist
# ============================================================================
set lanes 2
set ports {}
set declarations {}
proc port { direction name { width 0 } } {
  upvar ports ports declarations declarations
  lappend ports $name
  if { $width > 0 } {
    lappend declarations "  $direction \[[expr { $width - 1 }]:0\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
}
foreach name {core_clk ring_clk core_rst_n ring_rst_n obs_valid chunk_ready ring_in_valid scan_en} {
  port input $name
}
port input  obs_mask [expr { $lanes }]
port input  obs_addr [expr { 48 * $lanes }]
port input  scan_in  $chain_count
port output chunk_valid
port output ring_out_valid
port output chunk_data 4
port output scan_out $chain_count

set cells {}
proc cell { master name connections } {
  upvar cells cells
  set pins {}
  foreach { pin net } $connections {
    lappend pins ".$pin\($net\)"
  }
  lappend cells "  $master $name ([join $pins {, }]);"
}

# reset synchronizer of the core domain
cell DFFHQNx1_ASAP7_75t_L {\u_core_reset_sync.stage1 } {CLK core_clk D core_rst_n QN reset_stage1}
cell DFFHQNx1_ASAP7_75t_L {\u_core_reset_sync.stage2 } {CLK core_clk D reset_stage1 QN core_reset}

# chains 0 to 18 on core_clk and the last on ring_clk, stitched in order
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set clock [expr { $chain == $chain_count - 1 ? "ring_clk" : "core_clk" }]
  set previous "scan_in\[$chain\]"
  for { set index 0 } { $index < $flops_per_chain } { incr index } {
    set output [expr { $index == $flops_per_chain - 1 ? "scan_out\[$chain\]" : "q_${chain}_${index}" }]
    cell SDFHx1_ASAP7_75t_L "flop_${chain}_${index}" \
      [list CLK $clock D "obs_addr\[[expr { $chain % 96 }]\]" SE scan_en SI $previous QN $output]
    set previous $output
  }
}
cell BUFx2_ASAP7_75t_L chunk_driver {A q_0_0 Y chunk_valid}
cell BUFx2_ASAP7_75t_L ring_driver  [list A "q_[expr { $chain_count - 1 }]_0" Y ring_out_valid]
cell fakeregfile_64x64 u_macro {}

set netlist $::env(OBJECTS_DIR)/floorplan_case.v
set channel [open $netlist w]
puts $channel "module floorplan_case ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $cells \n]
puts $channel "endmodule"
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
link_design floorplan_case

set margin 1.08
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr { $case_width + 2 * $margin }] [expr { $case_height + 2 * $margin }]] \
  -core_area [list $margin $margin [expr { $margin + $case_width }] [expr { $margin + $case_height }]]
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um { value } {
  global units
  return [expr { double($value) / $units }]
}

# pins: observation south in lane order, link and clock north, the rest west
set south {obs_valid}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  lappend south "obs_mask\[$lane\]"
  for { set bit 0 } { $bit < 48 } { incr bit } {
    lappend south "obs_addr\[[expr { 48 * $lane + $bit }]\]"
  }
}
set north {chunk_valid core_clk chunk_ready chunk_data[0] chunk_data[1] chunk_data[2] chunk_data[3]}
set west {ring_clk core_rst_n ring_rst_n ring_in_valid ring_out_valid scan_en}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

suppress_message PPL 70
set pitch [expr { $case_width / [llength $south] }]
set index 0
foreach name $south {
  set layer [lindex {M3 M5} [expr { $index % 2 }]]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr { $margin + ($index + 0.5) * $pitch }] 0]
  incr index
}
set start [expr { [um [$die xMax]] / 2 - [llength $north] / 2 * 0.144 }]
set index 0
foreach name $north {
  set layer [lindex {M3 M5} [expr { $index % 2 }]]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr { $start + $index * 0.144 }] [um [$die yMax]]]
  incr index
}
set pitch [expr { ($case_height - 4) / [llength $west] }]
set index 0
foreach name $west {
  set layer [lindex {M4 M6} [expr { $index % 2 }]]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list 0 [expr { $margin + 2 + $index * $pitch }]]
  incr index
}
unsuppress_message PPL 70

# macro at the top edge, taps and grid as in the slice's flow
set macro_x [expr { $margin + 19.98 }]
set macro_y [expr { floor(([um [$core yMax]] - 28.0) / 0.048) * 0.048 }]
place_macro -macro_name u_macro -location [list $macro_x $macro_y] -orientation R0 -exact
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen

# ============================================================================
# Cells
# ============================================================================
# Filler inverters bring the used area to the case's utilization. Cells go
# row by row from the south-west corner, below the macro's keep-out.
proc area_um2 { master } {
  global units
  return [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
}
set used 0.0
foreach inst [$block getInsts] {
  set used [expr { $used + [area_um2 [$inst getMaster]] }]
}
set filler [[ord::get_db] findMaster CKINVDCx20_ASAP7_75t_L]
set fillers [expr { round(($case_utilization * $case_width * $case_height - $used) / [area_um2 $filler]) }]
for { set index 0 } { $index < $fillers } { incr index } {
  odb::dbInst_create $block $filler "filler_$index"
}

set macro     [[$block findInst u_macro] getBBox]
set halo      [expr { round($::env(MACRO_ROWS_HALO_X) * $units) }]
set keep_out  [list [expr { [$macro xMin] - $halo }] [expr { [$macro yMin] - $halo }] [$macro xMax]]
set row_step  [expr { round(0.27 * $units) }]
set left      [expr { round(($margin + 0.5) * $units) }]
set right     [expr { round(($margin + $case_width - 0.5) * $units) }]
set gap       [expr { round(0.108 * $units) }]
set x $left
set y [expr { round($margin * $units) + $row_step }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isPlaced] } {
    continue
  }
  set width [[$inst getMaster] getWidth]
  lassign $keep_out keep_x0 keep_y0 keep_x1
  if { $y + $row_step > $keep_y0 && $x + $width > $keep_x0 && $x < $keep_x1 + $halo } {
    set x [expr { $keep_x1 + $halo + $gap }]
  }
  if { $x + $width > $right } {
    set x $left
    set y [expr { $y + $row_step }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr { $x + $width + $gap }]
}

# A case may ask for the flow's spare cell islands.
if { [info exists case_spares] && $case_spares } {
  source $::env(LAYOUT_SCRIPTS)/spare_cells.tcl
}

if { [llength [info procs mutate]] > 0 } {
  mutate
}
write_def $::env(CASE_DEF)
