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

# =============================================================================
# Input port hold
# =============================================================================

# Sign-off reads an input port's hold about 6 ps below this extraction: the
# path from scan_in[0] kept 5.6 ps here and read -0.6 ps at FF in sign-off.
# Input port paths under port_hold_margin get one delay cell ahead of the
# flop, where setup has room for it.
set inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_name $port] in [dict keys $free_inputs] ? [continue] : $port}
}]
set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max $port_hold_margin]
global_route -start_incremental
set padded 0
foreach path $paths {
  set pin [get_property $path endpoint]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  if {$setup > $port_hold_setup_room} {
    insert_buffer -buffer_cell $port_hold_cell -load_pins [list $pin] -buffer_name port_hold
    incr padded
  }
}
puts "input port hold: $padded of [llength $paths] ends under $port_hold_margin ps padded"
detailed_placement
global_route -end_incremental
if {$padded} {
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $stage_dir/drc_port_hold.rpt
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}

filler_placement $fill_cells
global_connect
check_placement

save_stage $stage_dir $top
estimate_parasitics -global_routing
report_stage $stage_dir route $flow_corners
write_clock_report $stage_dir/clocks.rpt clk
