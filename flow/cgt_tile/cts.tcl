# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock pins and timing repair
# -----------------------------------------------------------------------------

source flow/cgt_tile/setup.tcl

set stage_dir $build_dir/cts
open_stage $flow_corners $build_dir/place/$top.odb $func_sdc $free_inputs
source_hooks cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the clock net here and join
# the register tree's nearest leaf net after it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# =============================================================================
# Clock tree
# =============================================================================

if {![info exists ::layout_cts_options]} {
  set ::layout_cts_options {}
}
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_enable {*}$::layout_cts_options

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================

proc nearest_leaf_net {inst root_net} {
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set flop [[$iterm getInst] getBBox]
      set distance [expr {abs([$flop xMin] - [$box xMin]) + abs([$flop yMin] - [$box yMax])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      break
    }
  }
  if {$best eq ""} {
    return $root_net
  }
  return $best
}

foreach {iterm net} $sram_clock_pins {
  $iterm connect [nearest_leaf_net [$iterm getInst] $net]
}

# =============================================================================
# Timing repair behind the tree
# =============================================================================

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints $func_sdc
free_case_inputs $free_inputs
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $stage_dir $top
report_stage $stage_dir cts $flow_corners
report_clock_latency -clocks clk > $stage_dir/latency.rpt
