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
clock_tree_synthesis -root_buf $tile_clock_root -buf_list $tile_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $leaf_flops \
  -sink_clustering_max_diameter $leaf_diameter {*}$::layout_cts_options

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whether a net hangs from the root net through buffers alone.
proc buffered_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The leaf net of the register tree whose first flop lies nearest a pin. A
# leaf behind a clock gate would stop the SRAM with the gated flops, so only
# leaves that the pin's own net drives through buffers are taken.
proc nearest_leaf_net {pin root} {
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
      continue
    }
    if {![buffered_from $net $root]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [centre [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      break
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net that drives a leaf's buffer, or the net some levels of buffers
# above it, stopping at the root.
proc net_above {driver levels root} {
  set net [[$driver findITerm A] getNet]
  for {set level 1} {$level < $levels && $net ne $root} {incr level} {
    set upper [driver_of $net]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set net [[$upper findITerm A] getNet]
  }
  return $net
}

# Each SRAM clock pin gets a leaf buffer of its own (sram_clock_cell), in
# the place of the nearest leaf's buffer in the tree. On that leaf itself
# its load delayed those flops by up to 30 ps. The twin hangs sram_clock_lead levels of the tree above the leaf
# (flow/cgt_tile/setup.tcl), so that the SRAM is clocked ahead of the flops
# that write it. The buffer and its net are named apart, because a netlist
# reader refuses a cell that has the name of a net.
set index 0
foreach {iterm net} $sram_clock_pins {
  set leaf [nearest_leaf_net $iterm $net]
  set driver [expr {$leaf eq "" ? "" : [driver_of $leaf]}]
  if {$driver eq ""} {
    $iterm connect $net
    continue
  }
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_cell] \
    clk_sram_buffer_$index]
  lassign [centre [$iterm getBBox]] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [net_above $driver $sram_clock_lead $net]
  set twin_net [odb::dbNet_create $block clk_sram_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  incr index
}
global_connect

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

# Stitched by place alone, the tile's chains hopped between leaves of
# different arrival at most flops, and shift-mode hold took 1,590 delay cells
# on the scan inputs (release 1.0, route stage). The chains are stitched
# again, leaf by leaf, now that the leaves exist, as at the top.
scan_restitch_by_leaf $scan_clock [find_ports {scan_in*}] [find_ports {scan_out*}]
global_connect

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
write_clock_report $stage_dir/clocks.rpt clk
