# -----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitch, repair and legal placement
# -----------------------------------------------------------------------------

source flow/cgt_cluster/setup.tcl

# The build runs this script twice: FLOW_STEP global stops after the stitch,
# where the checks of every landing run, and detail goes on from there.
set step $::env(FLOW_STEP)

# =============================================================================
# Global placement and stitch
# =============================================================================

if {$step eq "global"} {
  set stage_dir $build_dir/global
  open_stage $flow_corners $build_dir/floorplan/$top.odb $func_sdc $free_inputs
  free_reg_clk_enable
  virtual_tree

  # Options of the placer that only this tool has, such as a clock tree that
  # is not built yet, come from the hooks.
  set placement_options {}
  source_hooks global
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

  global_placement -timing_driven -density $placement_density {*}$placement_options

  # Chains 16 and 17 share the top's clk flops from west to east, and chain
  # 18 takes the reg_clk flops.
  set core_inputs  [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]
  set core_outputs [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]
  set reg_inputs   [lmap chain $reg_chains { string cat "scan_in\[$chain\]" }]
  set reg_outputs  [lmap chain $reg_chains { string cat "scan_out\[$chain\]" }]
  scan_stitch clk $core_inputs $core_outputs
  scan_stitch reg_clk $reg_inputs $reg_outputs

  # The placer's timing buffers on the north edge's long nets can land in the
  # channels, so the cells are made legal before the checks of every landing
  # read the stage.
  detailed_placement
  estimate_parasitics -placement

  save_stage $stage_dir $top
  report_stage $stage_dir global $flow_corners
  write_check_report $stage_dir/checks.rpt [concat \
    [check_sdc_matches $func_sdc] [check_endpoints $stage_dir/check_setup.rpt] \
    [check_macros] [check_supplies 0]]
  exit
}

# =============================================================================
# Repair and legal placement
# =============================================================================

set stage_dir $build_dir/place
open_stage $flow_corners $build_dir/global/$top.odb $func_sdc $free_inputs
free_reg_clk_enable
virtual_tree
source_hooks place
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# An input that meets logic ahead of its port register, such as a valid
# gated by the reset, gets a buffer of its own, as sign-off asks of every
# port that switches.
set block [ord::get_db_block]
foreach name [find_ports *] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$name in {clk reg_clk} || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match BUF* [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell $port_driver -buffer_name port_buffer \
      -net_name port_net

    # The pin's net keeps its buffer alone. Unheld, a later setup repair
    # moved a gate of the register port onto reg_addr[9] itself.
    [$bterm getNet] setDoNotTouch 1
  }
}

# Slew, load and fan-out first, which also builds the scan_en tree and the
# buffers of the long port wires over the tiles.
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $stage_dir $top
report_stage $stage_dir place $flow_corners
