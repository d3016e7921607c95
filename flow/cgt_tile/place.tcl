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

  global_placement -timing_driven -density 0.62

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
