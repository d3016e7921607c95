# -----------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and one corner's timing view
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner    $::env(ABSTRACT_CORNER)
set directory $::env(ABSTRACT_DIR)
set top       $::env(ABSTRACT_TOP)
file mkdir $directory

# Behind a clock tree the view carries the tree's latency, and its port
# budgets count from the tree's mean arrival.
set stage $::env(ABSTRACT_STAGE)
set ::clock_tree_built [expr {$stage in {cts route eco final}}]
open_stage $corner $::env(ABSTRACT_DATABASE) $::env(ABSTRACT_SDC)

# A routed block's views come from its extracted wires. From global-route
# estimates the tile's mean register arrival read 9.5 ps later at FF than
# flat timing found it, which moved every port margin at the top by as much.
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} elseif {$stage in {route eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The bottom row's cells reach 23 nm below the outline, so the obstructions
# of every layer do too, and a pin on the edge then lies behind a strip of
# obstruction that the level above cannot cross. Only the rails on M1 and M2
# lie there, so the other layers' obstructions are clipped to the outline.
proc clip_obstructions {lef} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
  }]
  set in [open $lef]
  set lines [split [read $in] \n]
  close $in
  set inside 0
  set clipped 0
  set result {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set inside 1
    } elseif {$inside && [lindex $words 0] eq "END"} {
      set inside 0
    } elseif {$inside && [lindex $words 0] eq "LAYER"} {
      set clipped [expr {[lindex $words 1] ni {M1 M2} && [string match M* [lindex $words 1]]}]
    } elseif {$inside && $clipped && [lindex $words 0] eq "RECT"} {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      lassign $bounds left bottom right top
      set line [format "     RECT  %g %g %g %g ;" [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
        [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
    }
    lappend result $line
  }
  set out [open $lef w]
  puts -nonewline $out [join $result \n]
  close $out
}

write_timing_model -library_name ${top}_$corner $directory/${top}_$corner.lib

# The slow corner's insertion at every register serves the level above,
# which adds it to the arrival at the block's clock pin. So does the mean
# arrival of each corner, from which the block's port budgets count.
source [file join [file dirname [info script]] report.tcl]
if {$corner eq "SS"} {
  write_clock_report $directory/$top.clocks.rpt clk
}
set out [open $directory/$top.registers_$corner.rpt w]
lassign [mean_register_arrival clk] count mean
puts $out [format "count %d\nmean_ps %.1f" $count $mean]
close $out
if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $directory/$top.lef
  clip_obstructions $directory/$top.lef
}
