# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees of the top and timing repair behind them
# -----------------------------------------------------------------------------

# First version. The plan for clk:
#   - The root is the clk pin at the north-west corner. The trunk runs down
#     the west margin on M7 to the west end of the spine, then along the
#     spine to its middle, from where a balanced tree fans out east and west.
#   - The eight tile clock pins sit in the middle of each tile's spine edge.
#     They are sinks whose insertion is the tile's own (its slow view's clock
#     tree arc, planned at 250 ps), so the builder balances the top's
#     registers to the tile pin plus that insertion.
#   - The top's part is planned at 300 ps from the pin to the tile pins, so
#     every flop of all eight tiles lands within 600 ps of insertion and
#     100 ps of skew.
# reg_clk gets its own small tree in the register port, near the middle.

source flow/cgt_cluster/setup.tcl

set stage_dir $build_dir/cts
open_stage $flow_corners $build_dir/place/$top.odb $func_sdc $free_inputs
free_reg_clk_enable
source_hooks cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# =============================================================================
# Clock trees
# =============================================================================

if {![info exists ::layout_cts_options]} {
  set ::layout_cts_options {}
}
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_enable {*}$::layout_cts_options

# =============================================================================
# Timing repair behind the trees
# =============================================================================

# Port budgets now count from the trees' mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints $func_sdc
free_case_inputs $free_inputs
free_reg_clk_enable
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $stage_dir $top
report_stage $stage_dir cts $flow_corners
report_clock_latency -clocks {clk reg_clk} > $stage_dir/latency.rpt
