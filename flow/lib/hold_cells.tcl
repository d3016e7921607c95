# -----------------------------------------------------------------------------
# hold_cells.tcl
# Hold cells that have hold slack beyond their margin, taken out
# -----------------------------------------------------------------------------

# Hold repair pads each end in steps of a whole delay cell, on estimates
# that the wires and sizing of later rounds change, so many of its cells
# end with hold in hand beyond the margin. Runs of hold cells in series are
# read on the extracted wires, and as many cells of a run are taken out as
# the hold slack at its last cell pays for, with the margin of its class
# kept, which the level's proc hold_cell_margin gives for a cell. A run whose
# last cell feeds another run's cells is left, since the two would count
# the same slack.
set removal_spare 2.0

proc pin_min {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]}
}

proc hold_cell_runs {} {
  set block [ord::get_db_block]
  set following [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
      dict set members [$inst getName] $inst
    }
  }
  dict for {name inst} $members {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [dict exists $members [[lindex $loads 0] getName]]} {
      dict set following $name [[lindex $loads 0] getName]
    }
  }
  set heads [dict keys $members]
  foreach next [dict values $following] {
    set heads [lsearch -all -inline -not -exact $heads $next]
  }
  set runs {}
  foreach head $heads {
    set run [list $head]
    while {[dict exists $following [lindex $run end]]} {
      lappend run [dict get $following [lindex $run end]]
    }
    lappend runs [lmap name $run { dict get $members $name }]
  }
  return $runs
}

proc removable_hold_cells {} {
  set removable {}
  foreach run [hold_cell_runs] {
    set last [lindex $run end]
    set feeds_run 0
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [is_hold_cell [$iterm getInst]]} {
        set feeds_run 1
      }
    }
    if {$feeds_run} {
      continue
    }
    set slacks [pin_min [get_pins [$last getName]/Y] slack]
    if {![llength $slacks]} {
      continue
    }
    set budget [expr {[tcl::mathfunc::min {*}$slacks] - [hold_cell_margin $last] - $::removal_spare}]
    set delays {}
    foreach inst $run {
      set in  [pin_min [get_pins [$inst getName]/A] arrival]
      set out [pin_min [get_pins [$inst getName]/Y] arrival]
      if {![llength $in] || ![llength $out]} {
        set delays {}
        break
      }
      lappend delays [list $inst [expr {[tcl::mathfunc::max {*}$out] - [tcl::mathfunc::min {*}$in]}]]
    }
    foreach item [lsort -real -index 1 $delays] {
      lassign $item inst delay
      if {$delay > $budget} {
        break
      }
      lappend removable [$inst getName]
      set budget [expr {$budget - $delay}]
    }
  }
  return $removable
}

# Takes out the removable cells, routes the change, and pads again the ends
# that then miss the flow's margin. The layout tool's options for that
# repair come from its hooks as ::removal_hold_options.
proc remove_spare_hold_cells {stage_dir} {
  set removable [removable_hold_cells]
  puts "hold cells: [llength $removable] have hold slack beyond their margin"
  if {![llength $removable]} {
    return
  }
  remove_fillers
  global_route -start_incremental
  remove_buffers [get_cells $removable]
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $stage_dir/drc_removal.rpt
  extract_parasitics -ext_model_file $::extraction_rules -for_timing

  if {![info exists ::removal_hold_options]} {
    set ::removal_hold_options {}
  }
  set before [llength [get_cells -quiet hold*]]
  global_route -start_incremental
  repair_timing -hold -hold_margin 5 {*}$::removal_hold_options
  detailed_placement
  global_route -end_incremental
  set added [expr {[llength [get_cells -quiet hold*]] - $before}]
  puts "hold cells: $added put back after the removal"
  if {$added} {
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
      -output_drc $stage_dir/drc_removal_repair.rpt
    extract_parasitics -ext_model_file $::extraction_rules -for_timing
  }
}
