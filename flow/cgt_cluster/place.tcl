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

# Synthesis ties every constant input of the eight tiles, such as the far
# halo link that a cluster leaves open, to one tie cell of each value, a net
# of about 300 pins over the whole die, which the placer buffered with 471
# cells (release 1.0). Each tile's constant pins at its spine edge get tie
# cells of their own, tie_fanout pins each at most. The far halo pins lie
# on the tile's outer edge, 125 um of M7 from the spine's rows, with 10 fF
# each: the repair gave each of them a tie cell and a BUFx8 of its own
# (544 cells), and a buffer for 24 of them reached them at 1.18 ns of slew
# at SS in sign-off. A tie cell for each tile now drives buffers of
# tie_far_fanout pins each. These nets are held whole. A buffer that the
# placer still puts on a constant net is taken out, since a constant net has
# no delay to mend.
proc spine_distance {iterm} {
  set tile [[$iterm getInst] getBBox]
  set edge [expr {[[$iterm getInst] getOrient] eq "MX" ? [$tile yMin] : [$tile yMax]}]
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  expr {abs($y - $edge) / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc hold_whole {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

proc split_tie_nets {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::tie_buffer_cell]
  set ties 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set pin [[$output getMTerm] getName]
      set near [dict create]
      set far [dict create]
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$load getMaster] getName] ne $::tile_master} {
          continue
        }
        if {[spine_distance $iterm] <= $::tie_reach} {
          dict lappend near [$load getName] $iterm
        } else {
          dict lappend far [$load getName] $iterm
        }
      }

      # Pins at the spine edge, straight on tie cells
      dict for {tile iterms} $near {
        for {set first 0} {$first < [llength $iterms]} {incr first $::tie_fanout} {
          set tie [odb::dbInst_create $block $master tie_${tile}_$ties]
          set tie_net [odb::dbNet_create $block tie_${tile}_${ties}_net]
          [$tie findITerm $pin] connect $tie_net
          foreach iterm [lrange $iterms $first [expr {$first + $::tie_fanout - 1}]] {
            $iterm disconnect
            $iterm connect $tie_net
          }
          hold_whole [list $tie $tie_net]
          incr ties
        }
      }

      # Pins across the tile, a few to each buffer
      dict for {tile iterms} $far {
        set tie [odb::dbInst_create $block $master tie_${tile}_$ties]
        set tie_net [odb::dbNet_create $block tie_${tile}_${ties}_net]
        [$tie findITerm $pin] connect $tie_net
        incr ties
        for {set first 0} {$first < [llength $iterms]} {incr first $::tie_far_fanout} {
          set buffer [odb::dbInst_create $block $buffer_master tie_${tile}_${buffers}_buffer]
          [$buffer findITerm A] connect $tie_net
          set buffer_net [odb::dbNet_create $block tie_${tile}_${buffers}_far]
          [$buffer findITerm Y] connect $buffer_net
          foreach iterm [lrange $iterms $first [expr {$first + $::tie_far_fanout - 1}]] {
            $iterm disconnect
            $iterm connect $buffer_net
          }
          hold_whole [list $buffer $buffer_net]
          incr buffers
        }
        hold_whole [list $tie $tie_net]
      }
    }
  }
  puts "constant tile inputs: $ties tie cells, $buffers buffers to pins across the tile"
}

proc constant_net_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]
            && ![$load isDoNotTouch]} {
          lappend found [$load getName]
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

if {$step eq "global"} {
  set stage_dir $build_dir/global
  open_stage $flow_corners $build_dir/floorplan/$top.odb $func_sdc $free_inputs
  free_reg_clk_enable
  virtual_tree
  split_tie_nets

  # Options of the placer that only this tool has, such as a clock tree that
  # is not built yet, come from the hooks.
  set placement_options {}
  source_hooks global
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

  global_placement -timing_driven -density $placement_density {*}$placement_options
  if {$placement_buffers eq "none"} {
    set rebuffers [lmap inst [[ord::get_db_block] getInsts] {
      expr {[string match rebuffer* [$inst getName]] ? [$inst getName] : [continue]}
    }]
    puts "placement buffers: [llength $rebuffers] taken out for repair to put back where needed"
    if {[llength $rebuffers]} {
      remove_buffers [get_cells $rebuffers]
    }
  }
  set buffers [constant_net_buffers]
  puts "constant nets: [llength $buffers] buffers taken out"
  if {[llength $buffers]} {
    remove_buffers [get_cells $buffers]
  }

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
# port that switches. So does an output driven straight by a tile pin, such
# as a tile's scan chain out, which the placer's buffers used to cover.
set block [ord::get_db_block]
foreach name [find_ports *] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$name in {clk reg_clk} || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT"} {
      if {![$master isSequential] && ![string match BUF* [$master getName]]} {
        set logic 1
      }
    } elseif {[$iterm isOutputSignal] && [$master getName] eq $tile_master} {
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

repair_timing -setup -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $stage_dir $top
report_stage $stage_dir place $flow_corners
