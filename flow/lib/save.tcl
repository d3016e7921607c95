# -----------------------------------------------------------------------------
# save.tcl
# Writing the database and views of a stage
# -----------------------------------------------------------------------------

# The database serves the router's own restarts, and the DEF and netlist serve
# every other tool.
proc save_stage {directory top} {
  file mkdir $directory
  write_db $directory/$top.odb
  write_def $directory/$top.def
  write_verilog -remove_cells [physical_masters] $directory/$top.v
}

# Masters of cells with no logic function: taps, fill and decap.
proc physical_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[string match TAPCELL* $name] || [string match FILLER* $name]
          || [string match DECAP* $name]} {
        lappend names $name
      }
    }
  }
  return $names
}
