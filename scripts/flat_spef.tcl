# -----------------------------------------------------------------------------
# flat_spef.tcl
# Netlist and parasitics of one level for flat timing
# -----------------------------------------------------------------------------

source flow/lib/design.tcl
source flow/lib/save.tcl

set top       $::env(SPEF_TOP)
set method    $::env(SPEF_METHOD)
set directory $::env(SPEF_DIR)
file mkdir $directory

# The kit's RC serves every corner, so one file stands for all three.
foreach lib $corner_files(SS) {
  read_liberty $lib
}
read_db $::env(SPEF_DATABASE)
set_kit_rc

# Netlist and parasitics come from the same database, so that their names
# agree while the stage is rebuilt beside this run.
write_verilog -remove_cells [physical_masters] $directory/$top.v

# =============================================================================
# Parasitics
# =============================================================================

switch $method {
  extract {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $directory/$top.spef
  }
  global {
    estimate_parasitics -global_routing -spef_file $directory/$top.spef
  }
  placement {
    estimate_parasitics -placement -spef_file $directory/$top.spef
  }
  default {
    error "SPEF_METHOD is extract, global or placement, not $method"
  }
}

set out [open $directory/$top.source w]
puts $out "database $::env(SPEF_DATABASE)"
puts $out "method   $method"
close $out
