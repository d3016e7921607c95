# -----------------------------------------------------------------------------
# report.tcl
# Stage figures, timing reports and flow checks
# -----------------------------------------------------------------------------

# =============================================================================
# Figures
# =============================================================================

proc area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cells exclude taps, fill and macros. Utilization counts cells, taps and
# macros over the core, as sign-off does.
proc design_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set physical [physical_masters]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getName] in $physical} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match SDF* [$master getName]]} {
        incr scan_flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used [expr {$cell_area + $tap_area + $macro_area}]
  dict create \
    cells         $cells \
    scan_flops    $scan_flops \
    area_um2      [format %.1f $cell_area] \
    macro_um2     [format %.1f $macro_area] \
    core_um2      [format %.1f $core_area] \
    util_pct      [format %.1f [expr {100.0 * $used / $core_area}]]
}

# =============================================================================
# Timing
# =============================================================================

# Setup at the first corner named and hold at the last, in ns. With one corner
# the session has no scenes to name.
proc timing_figures {corners} {
  set slow [string tolower [lindex $corners 0]]
  set fast [string tolower [lindex $corners end]]
  if {[llength $corners] == 1} {
    set wns [worst_slack -max]
    set hold [worst_slack -min]
  } else {
    set wns [worst_slack -max -scene $slow]
    set hold [worst_slack -min -scene $fast]
  }
  set tns [total_negative_slack -max]
  dict create \
    wns_ns  [format %.3f [expr {min(0.0, $wns) / 1000.0}]] \
    tns_ns  [format %.3f [expr {$tns / 1000.0}]] \
    setup_slack_ns [format %.3f [expr {$wns / 1000.0}]] \
    hold_ns [format %.3f [expr {$hold / 1000.0}]]
}

proc report_timing_files {directory corners} {
  set slow [string tolower [lindex $corners 0]]
  set fast [string tolower [lindex $corners end]]
  set scene_slow {}
  set scene_fast {}
  if {[llength $corners] > 1} {
    set scene_slow [list -scenes $slow]
    set scene_fast [list -scenes $fast]
  }
  report_checks -path_delay max -group_path_count 10 {*}$scene_slow \
    -fields {slew capacitance fanout} -digits 1 > $directory/setup.rpt
  report_checks -path_delay min -group_path_count 10 {*}$scene_fast \
    -digits 1 > $directory/hold.rpt
  report_checks -path_delay max -group_path_count 200 -format end {*}$scene_slow \
    -digits 1 > $directory/setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $directory/electrical.rpt
}

# =============================================================================
# Clock insertion
# =============================================================================

# Late arrival of a clock at every register clock pin, in ps, with the
# constraints' derates, as a list of pin and value. Hardened blocks count
# apart, by their clock pins.
proc clock_arrivals {clock} {
  set registers {}
  set blocks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend blocks [get_full_name $pin] $arrival
    } else {
      lappend registers [get_full_name $pin] $arrival
    }
  }
  list $registers $blocks
}

# Mean arrival of a clock at the registers, midway between early and late, as
# the budgets of a level count from it, and their count. Hardened blocks
# are left out.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "no register on $clock"
  }
  list $count [expr {$sum / $count}]
}

proc value_range {pairs} {
  set values [lsort -real [dict values $pairs]]
  list [llength $values] [lindex $values 0] [lindex $values end]
}

# Insertion of a clock at the level's own registers and at each block pin.
# A block's own registers follow from its pin and the range that its own
# report gives (BLOCK.clocks.rpt in its views folder), so the last line holds
# every flop of both levels.
proc write_clock_report {file clock {block_reports {}}} {
  lassign [clock_arrivals $clock] registers blocks
  set out [open $file w]
  puts $out [format "%-24s %6s %9s %9s" group count min_ps max_ps]
  lassign [value_range $registers] count low high
  puts $out [format "%-24s %6d %9.1f %9.1f" registers $count $low $high]
  set all_low $low
  set all_high $high
  dict for {pin arrival} $blocks {
    set master [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getMaster]
    set line [format "%-24s %6d %9.1f %9.1f" $pin 1 $arrival $arrival]
    if {[dict exists $block_reports [$master getName]]} {
      lassign [dict get $block_reports [$master getName]] inner_count inner_low inner_high
      set all_low [expr {min($all_low, $arrival + $inner_low)}]
      set all_high [expr {max($all_high, $arrival + $inner_high)}]
      append line [format "   own registers %9.1f %9.1f" [expr {$arrival + $inner_low}] \
        [expr {$arrival + $inner_high}]]
    }
    puts $out $line
  }
  puts $out [format "%-24s %6s %9.1f %9.1f" "every register" "" $all_low $all_high]
  puts $out [format "%-24s %6s %9.1f" skew "" [expr {$all_high - $all_low}]]
  close $out
}

# The registers line of a block's clock report, as count, min and max.
proc read_clock_report {file} {
  set in [open $file]
  set text [read $in]
  close $in
  regexp -line {^registers\s+(\d+)\s+(\S+)\s+(\S+)} $text -> count low high
  list $count $low $high
}

# Clock reports of the hardened blocks that BLOCK_VIEWS names, by master.
proc block_clock_reports {} {
  set reports {}
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach {master folder} $::env(BLOCK_VIEWS) {
      set file $folder/$master.clocks.rpt
      if {[file exists $file]} {
        dict set reports $master [read_clock_report $file]
      }
    }
  }
  return $reports
}

# =============================================================================
# Figures file
# =============================================================================

proc write_figures {directory stage figures} {
  set lines {}
  dict for {key value} $figures {
    lappend lines "  \"$key\": \"$value\""
  }
  set out [open $directory/figures.json w]
  puts $out "\{\n  \"stage\": \"$stage\",\n[join $lines ",\n"]\n\}"
  close $out
  dict for {key value} $figures {
    puts [format "%-16s %s" $key $value]
  }
}

proc report_stage {directory stage corners} {
  file mkdir $directory
  set figures [dict merge [design_figures] [timing_figures $corners]]
  report_timing_files $directory $corners
  write_figures $directory $stage $figures
}

# =============================================================================
# Checks
# =============================================================================

# Each check returns a list of problems, empty when it passes.

proc check_endpoints {file} {
  # Timing is brought up to date first, so that messages of the update go to
  # the log and the file holds only what check_setup finds.
  worst_slack -max
  check_setup -verbose -unconstrained_endpoints -no_clock -loops \
    -generated_clocks > $file
  set problems {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[string trim $line] ne ""} {
      lappend problems "check_setup: [string trim $line]"
    }
  }
  close $in
  return $problems
}

# Every name and pattern that an SDC passes to get_* must match something.
proc check_sdc_matches {sdc_files} {
  set problems {}
  foreach sdc $sdc_files {
    set in [open $sdc]
    set text [read $in]
    close $in
    foreach {all kind patterns} [regexp -all -inline \
        {\[get_(ports|pins|cells|nets|clocks|lib_cells)\s+(?:-\w+\s+)*\{([^\}]*)\}\]} $text] {
      foreach pattern $patterns {
        if {![llength [get_$kind -quiet $pattern]]} {
          lappend problems "$sdc: get_$kind $pattern matches nothing"
        }
      }
    }
    foreach {all kind pattern} [regexp -all -inline \
        {\[get_(ports|pins|cells|nets|clocks|lib_cells)\s+(?:-\w+\s+)*([^\s\{\]\$]+)\]} $text] {
      if {![llength [get_$kind -quiet $pattern]]} {
        lappend problems "$sdc: get_$kind $pattern matches nothing"
      }
    }
  }
  return $problems
}

# Macros are fixed, inside the core, on the manufacturing grid and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  if {$grid < 1} {
    set grid 1
  }
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $problems
}

# Every supply pin of every instance is on a supply net, and each supply net
# passes the grid check. Before legal placement the grid is checked alone,
# since cells do not yet sit on their rails.
proc check_supplies {legal} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$legal ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
        lappend problems "grid of [$net getName]: $message"
      }
    }
  }
  return $problems
}

proc write_check_report {file problems} {
  set out [open $file w]
  foreach problem $problems {
    puts $out $problem
  }
  puts $out "[llength $problems] problems"
  close $out
  puts "[llength $problems] problems, listed in $file"
}
