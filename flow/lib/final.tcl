# -----------------------------------------------------------------------------
# final.tcl
# Final database, DEF and netlist of a routed level
# -----------------------------------------------------------------------------

# The level's own settings name the top, the constraints and the corners.
source $::env(FINAL_SETUP)

set stage_dir $build_dir/final
set ::clock_tree_built 1
open_stage $flow_corners $build_dir/$::env(FINAL_FROM)/$top.odb $func_sdc
source_hooks final
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
file mkdir $stage_dir

# =============================================================================
# Checks
# =============================================================================

# The kit's technology LEF has no antenna rules, so the check finds nothing
# to repair. It stays here so that a kit with rules stops the stage.
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules, listed in $stage_dir/antenna.rpt"
}
check_placement
set problems [check_supplies 1]
if {[llength $problems]} {
  error "supplies: [lindex $problems 0]"
}

# =============================================================================
# Save
# =============================================================================

# Extraction drops the router's patches, so the views are written first.
save_stage $stage_dir $top

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage $stage_dir final $flow_corners
write_clock_report $stage_dir/clocks.rpt clk [block_clock_reports]
