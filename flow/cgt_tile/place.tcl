# -----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitch, repair and legal placement
# -----------------------------------------------------------------------------

source flow/cgt_tile/setup.tcl

# The build runs this script twice: FLOW_STEP global stops after the stitch,
# where the checks of every landing run, and detail goes on from there.
set step $::env(FLOW_STEP)

# =============================================================================
# Global placement and stitch
# =============================================================================

if {$step eq "global"} {
  set stage_dir $build_dir/global
  open_stage $flow_corners $build_dir/floorplan/$top.odb $func_sdc $free_inputs
  source_hooks global
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

  global_placement -timing_driven -density 0.62 -keep_resize_below_overflow 0

  set scan_inputs  [find_ports {scan_in*}]
  set scan_outputs [find_ports {scan_out*}]
  if {[llength $scan_inputs] != $scan_chains || [llength $scan_outputs] != $scan_chains} {
    error "expected $scan_chains scan chains, found [llength $scan_inputs] inputs"
  }
  scan_stitch $scan_clock $scan_inputs $scan_outputs

  # The placer's timing buffers can land on the edge of a pin channel, so the
  # cells are made legal before the checks of every landing read the stage.
  detailed_placement
  estimate_parasitics -placement

  save_stage $stage_dir $top
  report_stage $stage_dir global $flow_corners
  exit
}

# =============================================================================
# Repair and legal placement
# =============================================================================

set stage_dir $build_dir/place
open_stage $flow_corners $build_dir/global/$top.odb $func_sdc $free_inputs
source_hooks place
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# An input that meets logic ahead of its port register, such as a valid
# gated by the reset, gets a buffer of its own, as sign-off asks of every
# port that switches. Inputs that go straight to a register or a buffer
# need none.
set block [ord::get_db_block]
foreach name [find_ports *] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$name eq $scan_clock || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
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
  }
}

# Slew, load and fan-out first, which also builds the scan_en tree.
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $stage_dir $top
report_stage $stage_dir place $flow_corners
