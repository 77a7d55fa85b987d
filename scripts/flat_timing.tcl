# ----------------------------------------------------------------------------
# flat_timing.tcl  top and slices timed flat, one mode and corner
# ----------------------------------------------------------------------------
set started [clock seconds]
set session "flat timing"

proc verdict { passed text } {
  global session
  puts "$session: [expr { $passed ? "PASS" : "FAIL" }] $text"
  exit [expr { $passed ? 0 : 1 }]
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    verdict 0 "$name is not set"
  }
  return $::env($name)
}

# A check that stops on an error fails with the message.
if { [catch {

  set mode     [setting FLAT_MODE]
  set corner   [setting FLAT_CORNER]
  set session  "flat timing $mode $corner"
  set top      [setting FLAT_TOP]
  set block    [setting FLAT_BLOCK]
  set copies   [setting FLAT_BLOCK_COUNT]
  set sdc      [setting FLAT_SDC]
  set report   [setting FLAT_REPORT]
  set clocks   [setting FLAT_CLOCKS]
  set share    [setting FLAT_UNANNOTATED_SHARE]
  set netlists [list [setting FLAT_BLOCK_NETLIST] [setting FLAT_TOP_NETLIST]]
  set spefs    {}
  foreach name {FLAT_BLOCK_SPEF FLAT_TOP_SPEF} {
    lappend spefs [expr { [info exists ::env($name)] ? $::env($name) : "" }]
  }
  lassign $spefs block_spef top_spef
  set given_spefs [lsearch -all -inline -not $spefs {}]

  if { $mode ni {func shift} } {
    verdict 0 "unknown mode $mode"
  }
  if { $corner ni {slow fast} } {
    verdict 0 "unknown corner $corner"
  }
  if { $clocks ni {propagated ideal} } {
    verdict 0 "FLAT_CLOCKS is $clocks, not propagated or ideal"
  }
  if { ![string is double -strict $share] } {
    verdict 0 "FLAT_UNANNOTATED_SHARE $share is no number"
  }
  set libraries [setting [expr { $corner == "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES" }]]

  # A tool with a physical database wants the cells' LEF before it links.
  set physical [expr { [info commands read_lef] != "" }]
  set lefs {}
  if { $physical } {
    set lefs [list [setting TECH_LEF] {*}[setting SC_LEF]]
    if { [info exists ::env(ADDITIONAL_LEFS)] } {
      lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
  }
  foreach file [concat $lefs $libraries $netlists [list $sdc] $given_spefs] {
    if { ![file readable $file] } {
      verdict 0 "no file $file"
    }
  }
  foreach spef $given_spefs {
    set channel [open $spef r]
    set header [read $channel 4096]
    close $channel
    if { ![regexp -line {^\*DIVIDER\s+(\S)} $header match divider] || $divider != "/" } {
      verdict 0 "$spef has no *DIVIDER / line"
    }
  }

  # ==========================================================================
  # Design
  # ==========================================================================
  if { [info commands suppress_message] != "" } {
    suppress_message STA 1212
  }
  if { [catch {
    foreach lef $lefs {
      read_lef $lef
    }
    foreach library $libraries {
      read_liberty $library
    }
    foreach netlist $netlists {
      read_verilog $netlist
    }
    if { $physical } {
      link_design -hier $top
    } else {
      link_design $top
    }
  } message] } {
    verdict 0 "the design was not linked: $message"
  }

  # The slices are the hierarchical instances of the top. A linker may give
  # each copy a module of its own, named after the block.
  set instances {}
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if { [regexp "^${block}(_.*)?\$" [get_property $cell ref_name]] } {
      lappend instances [get_full_name $cell]
    }
  }
  set instances [lsort -dictionary $instances]
  if { [llength $instances] != $copies } {
    verdict 0 "[llength $instances] instances of $block, expected $copies"
  }

  # ==========================================================================
  # Parasitics and constraints
  # ==========================================================================
  # The parasitics are read ahead of the constraints, so that the port budgets
  # count from the mean arrival on the extracted tree. The top's are read again
  # afterwards, since a load that the constraints set on a port is timed wrongly
  # until its net is annotated anew.
  set faults {}
  if { [catch {
    if { $block_spef != "" } {
      foreach instance $instances {
        read_spef -path $instance $block_spef
      }
    }
    if { $top_spef != "" } {
      read_spef $top_spef
    }

    set ::SIGNOFF_MODE      $mode
    set ::SIGNOFF_ROLE      $corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built  [expr { $clocks == "propagated" }]
    source $sdc
    if { $clocks == "propagated" } {
      set_propagated_clock [all_clocks]
    }

    if { $top_spef != "" } {
      read_spef $top_spef
    }
  } message] } {
    verdict 0 "the constraints or parasitics were not read: $message"
  }
  set without {}
  foreach level [list $block $top] spef [list $block_spef $top_spef] {
    if { $spef == "" } {
      lappend without $level
    }
  }
  if { [llength $without] > 0 } {
    lappend faults "no parasitics for [join $without { and }]"
  }
  if { $clocks == "ideal" } {
    lappend faults "ideal clocks"
  }

  # ==========================================================================
  # Annotation
  # ==========================================================================
  # An unannotated driver counts only where its net has a load.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp -line {^Found \d+ unannotated drivers\.$} $annotation] } {
    verdict 0 "the annotation report was not read"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      verdict 0 "unannotated driver $name was not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] > 0 } {
      lappend unannotated $name
    }
  }

  # The timer can count a net that crosses a slice's edge as annotated when
  # only the slice's side of it is, so each side is also looked up in its
  # own parasitics: the top's must connect every slice pin that the top
  # wires, and the slice's every port that its cells use. A net missed by
  # both ways is counted twice, which errs towards failing.
  proc spef_terminals { file instances } {
    set names {}
    set ports {}
    set pins  {}
    set in_map 0
    set channel [open $file r]
    while { [gets $channel line] >= 0 } {
      if { [string index $line 0] != "*" } {
        continue
      }
      set words [split [string map {"\\" ""} $line]]
      set key [lindex $words 0]
      if { $key == "*NAME_MAP" } {
        set in_map 1
      } elseif { $in_map && [regexp {^\*[0-9]+$} $key] } {
        dict set names $key [lindex $words 1]
      } elseif { $key == "*P" } {
        set in_map 0
        set port [lindex $words 1]
        dict set ports [expr { [dict exists $names $port] ? [dict get $names $port] : $port }] 1
      } elseif { $key == "*I" } {
        set in_map 0
        set split_at [string last ":" [lindex $words 1]]
        set instance [string range [lindex $words 1] 0 [expr { $split_at - 1 }]]
        set pin [string range [lindex $words 1] [expr { $split_at + 1 }] end]
        if { [dict exists $names $instance] } {
          set instance [dict get $names $instance]
        }
        if { $instance in $instances } {
          dict set pins "$instance:$pin" 1
        }
      } elseif { $key in {*D_NET *PORTS} } {
        set in_map 0
      }
    }
    close $channel
    return [list $ports $pins]
  }

  set boundary {}
  if { $block_spef != "" && $top_spef != "" } {
    set top_pins    [lindex [spef_terminals $top_spef $instances] 1]
    set block_ports [lindex [spef_terminals $block_spef {}] 0]
    foreach instance $instances {
      foreach pin [get_pins -of_objects [get_cells $instance]] {
        set port  [get_property $pin name]
        set outer [get_nets -quiet -of_objects $pin]
        set inner [get_nets -quiet $instance/$port]
        if { $outer != "" && ![dict exists $top_pins "$instance:$port"] } {
          set terminals [concat [get_pins -quiet -of_objects $outer] [get_ports -quiet -of_objects $outer]]
          if { [llength $terminals] > 1 } {
            lappend boundary "$instance:$port in the top"
          }
        }
        if { $inner != "" && ![dict exists $block_ports $port]
             && [llength [get_pins -quiet -of_objects $inner]] > 0 } {
          lappend boundary "$instance:$port in the slice"
        }
      }
    }
  }

  set driven [llength [get_nets -hierarchical *]]
  set missing [expr { [llength $unannotated] + [llength $boundary] }]
  set unannotated_share [expr { double($missing) / max(1, $driven) }]
  if { $unannotated_share > $share } {
    lappend faults [format "%d unannotated drivers and slice pins, %.3f%% of %d nets, limit %.3f%%" \
      $missing [expr { 100 * $unannotated_share }] $driven [expr { 100 * $share }]]
  }

  # ==========================================================================
  # Constraints checked
  # ==========================================================================
  with_output_to_variable setup_check { check_setup -verbose }
  set holes {}
  foreach line [split $setup_check "\n"] {
    if { [regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line match count what] } {
      lappend holes "$count $what"
    } elseif { [string match "Warning*" $line] } {
      verdict 0 "unread line of check_setup: $line"
    }
  }
  if { [llength $holes] > 0 } {
    lappend faults "check_setup: [join $holes {, }]"
  }

  # ==========================================================================
  # Slack
  # ==========================================================================
  # Worst slack of the paths that end inside each slice, and of those that
  # cross its pins, beside the worst of all.
  proc worst_path { side args } {
    set worst {}
    set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      if { $worst == {} || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
    return $worst
  }

  set regions [list all {}]
  foreach instance $instances {
    lappend regions "$instance inside" [list -from [get_cells $instance/*] -to [get_cells $instance/*]]
    lappend regions "$instance pins"   [list -through [get_pins -of_objects [get_cells $instance]]]
  }

  set setup_worst {}
  set hold_worst  {}
  set rows {}
  foreach { region options } $regions {
    set setup [worst_path max {*}$options]
    set hold  [worst_path min {*}$options]
    if { $region == "all" } {
      set setup_worst $setup
      set hold_worst  $hold
    }
    lappend rows [list $region $setup $hold]
  }
  if { $setup_worst == {} || $hold_worst == {} } {
    verdict 0 "no timed path was found"
  }
  set tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]

  puts ""
  puts "Flat $top with [llength $instances] $block netlists, mode $mode, corner $corner, $clocks clocks"
  puts [format "  %-22s %s" "netlists" [join $netlists ", "]]
  puts [format "  %-22s %s" "parasitics" [expr { [llength $given_spefs] ? [join $given_spefs ", "] : "none" }]]
  puts [format "  %-22s %d for %d nets (%d drivers with loads, %d slice pins), %.3f%%, limit %.3f%%" "unannotated" \
    $missing $driven [llength $unannotated] [llength $boundary] [expr { 100 * $unannotated_share }] [expr { 100 * $share }]]
  puts [format "  %-22s %s" "check_setup" [expr { [llength $holes] ? [join $holes ", "] : "clean" }]]
  puts [format "  %-22s %.1f ps setup, %.1f ps hold" "total negative slack" $tns $hold_tns]
  puts ""
  puts [format "  %-18s %10s %10s  %s" region "setup ps" "hold ps" "worst setup endpoint, worst hold endpoint"]
  foreach row $rows {
    lassign $row region setup hold
    puts [format "  %-18s %10s %10s  %s, %s" $region \
      [expr { $setup == {} ? "none" : [format %.1f [lindex $setup 0]] }] \
      [expr { $hold  == {} ? "none" : [format %.1f [lindex $hold 0]] }] \
      [expr { $setup == {} ? "none" : [lindex $setup 2] }] \
      [expr { $hold  == {} ? "none" : [lindex $hold 2] }]]
  }
  foreach name [lrange [concat $unannotated $boundary] 0 9] {
    puts "  unannotated $name"
  }

  # worst paths, by group and in full
  set channel [open $report w]
  puts $channel "Flat $top, mode $mode, corner $corner, $clocks clocks"
  puts $channel "netlists:   [join $netlists {, }]"
  puts $channel "parasitics: [join $given_spefs {, }]"
  puts $channel ""
  close $channel
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  foreach instance $instances {
    report_checks -path_delay max -from [get_cells $instance/*] -to [get_cells $instance/*] \
      -format full_clock_expanded -digits 1 >> $report
  }
  puts "  report $report, [expr { [clock seconds] - $started }] s"
  puts ""

  # ==========================================================================
  # Verdict
  # ==========================================================================
  set setup_slack [lindex $setup_worst 0]
  set setup_end   [lindex $setup_worst 2]
  set hold_slack  [lindex $hold_worst 0]
  set hold_end    [lindex $hold_worst 2]
  if { $setup_slack < 0 } {
    lappend faults [format "setup %.1f ps at %s" $setup_slack $setup_end]
  }
  if { $hold_slack < 0 } {
    lappend faults [format "hold %.1f ps at %s" $hold_slack $hold_end]
  }
  set figures [format "setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  if { [llength $faults] > 0 } {
    verdict 0 "$figures; [join $faults {; }]"
  }
  verdict 1 $figures

} message] } {
  verdict 0 "the check stopped: $message"
}
