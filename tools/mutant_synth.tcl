# -----------------------------------------------------------------------------
# mutant_synth.tcl
# Synthesis of one planted mutant for its proof
# -----------------------------------------------------------------------------

source $::env(FLOW_LIB)/platform.tcl

set top     $::env(PROOF_TOP)
set out_dir $::env(PROOF_NETLIST_DIR)
set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

# A macro with an RTL model is built from it
set libraries {}
foreach file $corner_files(SS) {
  if {[file rootname [file tail $file]] ni $::env(PROOF_MODELS)} {
    lappend libraries $file
  }
}
read_liberty -dont_use $dont_use_cells {*}$libraries

# =============================================================================
# Design
# =============================================================================

# Registers keep their RTL names, so the proof pairs all but the mutated ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high [list $tie_high_cell H] -low [list $tie_low_cell L]

set parameters {}
foreach setting $::env(PROOF_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(PROOF_MUTANT_FILES)
link_design $top

# =============================================================================
# Build
# =============================================================================

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_cell_usage
