# -----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing, fill
# -----------------------------------------------------------------------------

source flow/cgt_tile/setup.tcl

set stage_dir $build_dir/route
set ::clock_tree_built 1
open_stage $flow_corners $build_dir/cts/$top.odb $func_sdc $free_inputs
source_hooks route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
file mkdir $stage_dir

# =============================================================================
# Global route and repair
# =============================================================================

# Slew is repaired with 10% to spare, because extracted wires come out a few
# ps slower at the ports than the global routes foretell.
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 5

# Delay cells of the hold repair can drive long wires, so slew is repaired
# once more behind them.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental

# =============================================================================
# Detailed route and fill
# =============================================================================

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $stage_dir/drc.rpt

# =============================================================================
# Hold cells beyond their margin
# =============================================================================

# Every hold cell of the tile keeps the flow's 5 ps (flow/lib/hold_cells.tcl).
proc hold_cell_margin {inst} {
  return 5.0
}
extract_parasitics -ext_model_file $extraction_rules -for_timing
source flow/lib/hold_cells.tcl
remove_spare_hold_cells $stage_dir

filler_placement $fill_cells
global_connect
check_placement

save_stage $stage_dir $top
estimate_parasitics -global_routing
report_stage $stage_dir route $flow_corners
write_clock_report $stage_dir/clocks.rpt clk
