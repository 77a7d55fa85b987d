# ----------------------------------------------------------------------------
# utilization_report.tcl  starting and later utilization of one level
# ----------------------------------------------------------------------------
# The cells, taps and macros are counted over the bounding box of the rows,
# as the floorplan check counts them, and filler and decap cells as free
# area. The starting utilization is held to the target and tolerance of the
# floorplan check's own table, and the later one is only reported.
set session "utilization"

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

  set level    [setting UTILIZATION_LEVEL]
  set session  "utilization $level"
  set stage    [setting UTILIZATION_STAGE]
  set stage    [expr { $stage == "place" ? "placed" : $stage }]
  set layouts  [list floorplan [setting UTILIZATION_FLOORPLAN_DEF] $stage [setting UTILIZATION_LAYOUT_DEF]]
  set targets  [setting UTILIZATION_TARGETS]

  set lefs [list [setting TECH_LEF] {*}[setting SC_LEF]]
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  foreach file [concat $lefs [list $targets] [dict values $layouts]] {
    if { ![file readable $file] } {
      verdict 0 "no file $file"
    }
  }

  # ==========================================================================
  # Target
  # ==========================================================================
  set channel [open $targets r]
  set text [read $channel]
  close $channel
  if { ![regexp -line "^set targets\\($level\\)\\s+\\{(\[^\}\]*)\\}" $text match entry] } {
    verdict 0 "no target of $level in $targets"
  }
  lassign $entry target tolerance
  if { $target != "none" && (![string is double -strict $target] || ![string is double -strict $tolerance]) } {
    verdict 0 "target of $level in $targets is not read: $entry"
  }

  # ==========================================================================
  # Area of each layout
  # ==========================================================================
  foreach lef $lefs {
    read_lef $lef
  }

  proc area_um2 { master } {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  }

  set kinds {cells taps macros fill}
  set figures  {}
  set outlines {}
  foreach { name def } $layouts {
    # A second layout is read into a new chip, the first one's being removed.
    if { [[ord::get_db] getChip] != "NULL" } {
      odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def
    set block [ord::get_db_block]

    foreach kind $kinds {
      set count($kind) 0
      set area($kind)  0.0
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      switch -glob -- [$master getType] {
        BLOCK*       { set kind macros }
        CORE_WELLTAP { set kind taps }
        CORE_SPACER  { set kind fill }
        default      { set kind cells }
      }
      incr count($kind)
      set area($kind) [expr { $area($kind) + [area_um2 $master] }]
    }

    set rows [$block getRows]
    if { [llength $rows] == 0 } {
      verdict 0 "$def has no rows"
    }
    set box [[lindex $rows 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach row $rows {
      set box [$row getBBox]
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    set units [$block getDbUnitsPerMicron]
    set core [expr { double($x1 - $x0) * ($y1 - $y0) / $units / $units }]
    set used [expr { $area(cells) + $area(taps) + $area(macros) }]
    set utilization [expr { $used / $core }]
    set free_use    [expr { ($area(cells) + $area(taps)) / max(1e-9, $core - $area(macros)) }]
    dict set figures $name $utilization
    set die [$block getDieArea]
    dict set outlines $name [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] $x0 $y0 $x1 $y1]

    puts ""
    puts "Utilization of $level, $name: $def"
    puts [format "  %-28s %8s %14s" "" instances "area um2"]
    foreach kind $kinds {
      puts [format "  %-28s %8d %14.1f" $kind $count($kind) $area($kind)]
    }
    puts [format "  %-28s %8s %14.1f" "core, rows' bounding box" "" $core]
    puts [format "  %-28s %8s %14.4f" "utilization" "" $utilization]
    puts [format "  %-28s %8s %14.4f" "cells and taps off macros" "" $free_use]
  }
  puts ""

  # ==========================================================================
  # Verdict
  # ==========================================================================
  # Both layouts must come from one floorplan, or the figures are of two runs.
  if { [dict get $outlines floorplan] != [dict get $outlines $stage] } {
    verdict 0 "the floorplan and the $stage layout differ in die or rows, so they are not of one run"
  }
  set starting [dict get $figures floorplan]
  set later    [format "%s %.4f" $stage [dict get $figures $stage]]
  if { $target == "none" } {
    verdict 1 [format "starting %.4f, no target since the outline is not sized by utilization; %s" $starting $later]
  }
  set passed [expr { abs($starting - $target) <= $tolerance + 1e-9 }]
  verdict $passed [format "starting %.4f, target %.2f +- %.3f; %s" $starting $target $tolerance $later]

} message] } {
  verdict 0 "the check stopped: $message"
}
