# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair round on the routed top
# -----------------------------------------------------------------------------

# First version, for a round on the routed database. Every tile stays fixed,
# and only cells in the spine move.

source flow/cgt_cluster/setup.tcl

set stage_dir $build_dir/eco
set ::clock_tree_built 1
open_stage $flow_corners $build_dir/route/$top.odb $func_sdc $free_inputs
free_reg_clk_enable
source_hooks eco
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
file mkdir $stage_dir

# =============================================================================
# Repair on routed wires
# =============================================================================

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# =============================================================================
# Route the changes
# =============================================================================

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $stage_dir/drc.rpt
filler_placement $fill_cells
global_connect

save_stage $stage_dir $top
estimate_parasitics -global_routing
report_stage $stage_dir eco $flow_corners
