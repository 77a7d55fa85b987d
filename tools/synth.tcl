# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level
# ----------------------------------------------------------------------------
if {[llength $argv] < 3} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS \[STUB_FILE ...\]"
}
lassign $argv level out_dir threads
set stub_files [lrange $argv 3 end]
file mkdir $out_dir/reports

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================
# LVT is read first, so it gives the units, the flops and the tie cells.
# The register files come last, since their Liberty is in ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
               $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeregfile_128x64.lef \
         $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# ============================================================================
# Cells
# ============================================================================
# The fractional sizes crowd the routing, as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops enter at the layout's swap. Clock gating is not inferred, so the
# clock gates are those that the RTL places.
set_dont_use {SDF*}

# Only rising-edge flops with a scan twin stay (DFFHQNx1 to x3 become
# SDFHx1 to x3). DFFHQx4 and the set-reset flop have none, and the RTL holds
# no falling edge or latch, so those cells are barred too.
set_dont_use {DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}

# Flops come from LVT alone, the first threshold named.
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Registers
# ============================================================================
# Registers keep their names, polarity and number, so that sign-off's
# comparison with the RTL and the layout's scan swap find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Where a choice's select is unknown after power-up but both arms agree, the
# gates give the arms' value as the RTL does, so that four-state simulations
# of the netlist leave no x that the RTL has not.
set_design_rules -needed_arms

# ============================================================================
# Design
# ============================================================================
set rtl_files [lsort [glob rtl/*.v]]
set boxes {}
if {$level eq "mtu_top"} {
  lappend boxes mtu_slice
}
foreach stub $stub_files {
  set channel [open $stub]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {module\s+(\w+)} $text] { lappend boxes $name }
}
set read_options [list -top $level -ignore_assertions]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$rtl_files {*}$stub_files
puts "synth: $level from [llength $rtl_files] RTL files, black boxes: $boxes"

# ============================================================================
# Constraints
# ============================================================================
# The period is left free above a floor of 660 ps, about a tenth under the
# core clock, so that the netlist keeps the margin that layout usually takes
# while a shorter period earns nothing. The SDC's other times scale with it.
set_free_period -least 660

# The SDC reads the grade script beside it and the sign-off procedures.
set ::env(DESIGN_HOME) [file normalize flow]
read_sdc -read_dir /opt/signoff flow/constraints/$level.sdc

# Port budgets count from the registers' mean clock edge, so the clocks are
# given no latency, which makes synthesis count the port delays from there.
set_clock_latency 0 [all_clocks]

# ============================================================================
# Synthesis
# ============================================================================
# One percent of period is worth three percent of area down to the floor.
# The stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort high -tradeoff 3 -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

report_results          > $out_dir/reports/results.txt
report_estimate         > $out_dir/reports/estimate.txt
report_cell_usage       > $out_dir/reports/cells.txt
report_checks -as_given -path_count 20 > $out_dir/reports/checks.txt
report_check_types      > $out_dir/reports/electrical.txt

# ============================================================================
# Summary
# ============================================================================
# Buffers and tie cells are counted apart from the logic, as sign-off does,
# and so are the macros and black boxes.
set counts [dict create logic 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0]
set areas  [dict create cells 0.0 macros 0.0 L 0.0 R 0.0 SL 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area   [get_property $cell area]
  if {$area eq ""} { set area 0.0 }
  switch -glob -- $master {
    BUF*    -
    HB*     { dict incr counts buffers }
    TIE*    { dict incr counts ties }
    DFF*    { dict incr counts flops ; dict incr counts logic }
    ICG*    { dict incr counts clock_gates ; dict incr counts logic }
    fake*   -
    mtu_*   { dict incr counts macros }
    default { dict incr counts logic }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    dict set areas $vt   [expr {[dict get $areas $vt] + $area}]
  } else {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  }
}

# The estimate gives the period built for and the slack of its latest paths.
set channel [open $out_dir/reports/estimate.txt]
set estimate [read $channel]
close $channel
regexp {period ([0-9.]+)} $estimate -> estimate_period
set estimate_slack 1e30
foreach {match slack} [regexp -all -inline {\nPath from [^\n]*slack (-?[0-9.]+)} $estimate] {
  set estimate_slack [expr {min($estimate_slack, $slack)}]
}

set summary [open $out_dir/reports/summary.txt w]
puts $summary [format "%-22s %s" level $level]
dict for {name value} $counts {
  puts $summary [format "%-22s %d" ${name}_cells $value]
}
puts $summary [format "%-22s %.1f" cell_area_um2  [dict get $areas cells]]
puts $summary [format "%-22s %.1f" macro_area_um2 [dict get $areas macros]]
foreach vt {L R SL} {
  puts $summary [format "%-22s %.1f" vt_${vt}_area_pct [expr {100.0 * [dict get $areas $vt] / [dict get $areas cells]}]]
}
puts $summary [format "%-22s %.1f" estimate_period_ps  $estimate_period]
puts $summary [format "%-22s %.1f" estimate_slack_ps   $estimate_slack]
puts $summary [format "%-22s %.1f" unrepaired_slack_ps [worst_slack -as_given]]
close $summary
