# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

source $::env(FLOW_LIB)/platform.tcl

set top     $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

read_liberty -dont_use $dont_use_cells {*}$corner_files(SS)
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# =============================================================================
# Design
# =============================================================================

# Keep every register under its own name, so that the scan stitch, the
# equivalence check and sign-off's register pairing see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high [list $tie_high_cell H] -low [list $tie_low_cell L]

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

# =============================================================================
# Build
# =============================================================================

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# =============================================================================
# Reports
# =============================================================================

report_results
report_checks -path_count 5 -digits 1 > $out_dir/checks.rpt
report_cell_usage > $out_dir/cells.rpt
report_wns -digits 1
report_tns -digits 1
