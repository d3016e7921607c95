# -----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing of the top
# -----------------------------------------------------------------------------

source flow/cgt_cluster/setup.tcl

# FLOW_STEP global routes globally from ROUTE_FROM (place until the tree is
# built, cts after it) and reports congestion. detail routes the clock tree's
# database, with a repair round on global routes first.
set step $::env(FLOW_STEP)

# =============================================================================
# Global route
# =============================================================================

if {$step eq "global"} {
  set stage_dir $build_dir/groute
  file mkdir $stage_dir
  set route_from $::env(ROUTE_FROM)
  open_stage $flow_corners $build_dir/$route_from/$top.odb $func_sdc $free_inputs
  free_reg_clk_enable
  if {$route_from eq "place"} {
    virtual_tree
  }
  source_hooks groute
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

  global_route -congestion_report_file $stage_dir/congestion.rpt -verbose \
    -guide_file $stage_dir/$top.guide
  estimate_parasitics -global_routing

  save_stage $stage_dir $top
  report_stage $stage_dir groute $flow_corners
  exit
}

# =============================================================================
# Detailed route
# =============================================================================

set stage_dir $build_dir/route
set ::clock_tree_built 1
open_stage $flow_corners $build_dir/cts/$top.odb $func_sdc $free_inputs
free_reg_clk_enable
source_hooks route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
file mkdir $stage_dir

# The chip's BUFx2 drives each input on the south and north edges over
# 130 um of M7 to the spine, and no cell can stand nearer the pin. Beside an
# M7 strap such a wire read up to 288 ps of slew at SS in sign-off against
# 250 (noc_in_data[255]), where one of the same length between straps read
# 195 ps here, so these nets keep three times the spacing on M6 and M7.
create_ndr -name port_wire -spacing {M6:M7 *3}
set die [[ord::get_db_block] getDieArea]
foreach port [all_inputs -no_clocks] {
  set bterm [[ord::get_db_block] findBTerm [get_name $port]]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin] + 1000 || [$box yMax] >= [$die yMax] - 1000} {
    assign_ndr -ndr port_wire -net [[$bterm getNet] getName]
  }
}

# The trunk and the tile tree keep twice the spacing on M6 and M7. Without
# it, the wire from the middle to the west branch ran beside the trunk's own
# wire to the middle, jogged round its neighbours in ten places, and reached
# the branch 11 ps after the east one over the same length; with it, 5 ps.
# Their width stays the layer's own (flow/cgt_cluster/cts.tcl).
create_ndr -name trunk_wire -spacing {M6:M7 *2}
foreach name [clock_trunk_nets] {
  set net [[ord::get_db_block] findNet $name]
  $net setDoNotTouch 0
  assign_ndr -ndr trunk_wire -net $name
  $net setDoNotTouch 1
}

# The buffers to the tiles' far halo pins (flow/cgt_cluster/place.tcl) are
# held from repair, so they are sized here, once placed, to tie_far_cell.
# With the BUFx4 of placement, sign-off read up to 259 ps of slew at SS on
# u_tile_0's far pins against 236.
set far_master [[ord::get_db] findMaster $tie_far_cell]
foreach net [[ord::get_db_block] getNets] {
  if {[string match tie_*_far [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        $buffer setDoNotTouch 0
        $buffer swapMaster $far_master
        $buffer setDoNotTouch 1
      }
    }
  }
}
detailed_placement

# Slew is repaired with 10% to spare, because extracted wires come out a few
# ps slower at the ports than the global routes foretell.
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Hold is repaired with the usual 5 ps on every end, but paths from tile
# outputs and port inputs wait for the eco stage's extracted wires
# (flow/cgt_cluster/levels.tcl). The setup repair goes behind the deferral
# too, because it mends hold on the way: ahead of it, it gave 460 delay cells
# to those paths on global-route estimates.
source flow/cgt_cluster/levels.tcl
defer_level_hold
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5
read_constraints $func_sdc
free_case_inputs $free_inputs
free_reg_clk_enable

# Hold repair strings delay cells onto the long scan and port wires over the
# tiles, whose slew then breaks the limit, so slew is repaired once more. Its
# margin is 20%, because an input's 124 um wire over a tile came out 257 ps
# extracted where the global route foretold under 225.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $stage_dir/drc.rpt
filler_placement $fill_cells
global_connect
check_placement

save_stage $stage_dir $top
estimate_parasitics -global_routing
report_stage $stage_dir route $flow_corners
write_clock_report $stage_dir/clocks.rpt clk [block_clock_reports]
