# -----------------------------------------------------------------------------
# cell_slack.tcl
# Slack and delay at a level's added cells
# -----------------------------------------------------------------------------

source $::env(CELL_SETUP)

set corner    $::env(CELL_CORNER)
set mode      $::env(CELL_MODE)
set directory $::env(CELL_DIR)
file mkdir $directory

# =============================================================================
# Design
# =============================================================================

# One corner a session, as sign-off times each level, on the final database's
# own extraction.
set ::clock_tree_built 1
open_stage $corner $::env(CELL_DATABASE) constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules -for_timing

# =============================================================================
# Cells
# =============================================================================

# Every cell that a repair, the eco stage or the port step put in, and every
# delay cell whatever its name
proc added_cell {name master} {
  expr {[string match HB* $master]
    || [regexp {^(hold|budget_pad|port_buffer|rebuffer|load_slew)[0-9]} $name]}
}

proc edge_values {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_$edge]
    if {![string is double -strict $value] || abs($value) >= 1e6} {
      set value nan
    }
    lappend values $value
  }
  return $values
}

set out [open $directory/cells_${mode}_$corner.tsv w]
puts $out [join {cell master fanout
  input_min_rise input_min_fall output_min_rise output_min_fall
  hold_rise hold_fall setup_rise setup_fall} "\t"]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![added_cell $name $master]} {
    continue
  }
  set input  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    continue
  }
  set fanout [expr {[llength [get_pins -of_objects [get_nets -of_objects $output] \
    -filter "direction == input"]] + [llength [get_ports -quiet -of_objects \
    [get_nets -of_objects $output]]]}]
  puts $out [join [concat [list $name $master $fanout] \
    [edge_values $input arrival_min] [edge_values $output arrival_min] \
    [edge_values $output slack_min] [edge_values $output slack_max]] "\t"]
  incr count
}
close $out
puts "cell slack: $count cells written for $mode at $corner"
