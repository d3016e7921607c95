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

  scan_stitch $scan_clock [find_ports {scan_in*}] [find_ports {scan_out*}]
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
