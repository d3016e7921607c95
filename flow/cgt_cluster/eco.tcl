# -----------------------------------------------------------------------------
# eco.tcl
# Budget padding and repair of the routed top
# -----------------------------------------------------------------------------

source flow/cgt_cluster/setup.tcl

set stage_dir $build_dir/eco
set ::clock_tree_built 1
open_stage $flow_corners $build_dir/route/$top.odb $func_sdc $free_inputs
free_reg_clk_enable
source_hooks eco
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
file mkdir $stage_dir

extract_parasitics -ext_model_file $extraction_rules -for_timing

# =============================================================================
# Mean arrivals of both levels
# =============================================================================

# The tiles' flops count from each clock pin at the slew that it sees, and
# the top's ports from a tile's flop, as flat timing counts them
# (flow/cgt_cluster/ports.tcl, run gap-03).
source flow/cgt_cluster/levels.tcl
source flow/cgt_cluster/ports.tcl
set tiles [flat_level_means eco]
set reference_tile [flat_reference_tile $tiles]

# =============================================================================
# Tile input budgets
# =============================================================================

# A tile input must reach the tile's flops no earlier than the tile's mean
# arrival, and no later than its budget after it. The tile's views carry
# its own hold need, which is looser, so the top meets them with a few ps to
# spare against the budget. Where that is short, a buffer is put before the
# pin, if its setup budget leaves room for the buffer's delay at SS.
set budget_margin  5.0

# Pads by the hold they give at FF and the setup they cost at SS, in ps. A
# BUFx2 pad raised a tile input's hold margin by 5.1 ps in the median
# (trial X22 of runs/cells-04), not by its own 11 to 13 ps, since the wire
# it splits off speeds its driver. The delay cells give their difference to
# it in the kit's tables on about 10 fF more. Setup costs are the tables'
# delays at SS plus 7 ps for the wire. A pin takes the first pad that covers
# its shortfall and that its setup budget can pay for, or else the largest
# that it can; with BUFx2 alone, 437 pins took a second pad (trial X22).
set pads [list \
  BUFx2_ASAP7_75t_$vt_main    5.0 30.0 \
  HB2xp67_ASAP7_75t_$vt_main  9.0 38.0 \
  HB3xp67_ASAP7_75t_$vt_main 15.0 49.0]

proc choose_pad {shortfall setup} {
  set chosen ""
  foreach {cell gives costs} $::pads {
    if {$setup - $costs < $::budget_margin} {
      break
    }
    set chosen $cell
    if {$gives >= $shortfall} {
      break
    }
  }
  return $chosen
}

proc input_budget {port} {
  if {[string match halo_* $port]} {
    return 615.0
  } elseif {[string match scan_* $port]} {
    return 800.0
  }
  return 450.0
}

proc pin_arrivals {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

proc tile_input_margins {} {
  set margins {}
  foreach tile $::tiles {
    foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk"} {
        continue
      }
      set early [pin_arrivals $pin min]
      set late  [pin_arrivals $pin max]
      if {![llength $early] || ![llength $late]} {
        continue
      }
      set hold  [expr {[tcl::mathfunc::min {*}$early] - $::tile_reference($tile,FF)}]
      set setup [expr {[input_budget $port] - ([tcl::mathfunc::max {*}$late] \
        - $::tile_reference($tile,SS))}]
      lappend margins [list [get_full_name $pin] $hold $setup]
    }
  }
  return $margins
}

# A tile output's budget counts the other way: the top may ask the tile to
# hold the output no later than the tile's mean arrival plus the hold
# uncertainty less the budget's minimum, and take it no earlier than the
# period after the mean, less the setup uncertainty and the budget's maximum.
# Until the eco stage the top repairs hold on the tile's views alone, so a
# tile output can come short of the first. Its margin is measured at the pin
# from the required times of the paths behind it.
# Each class of tile pin keeps the hold margin that the specification
# derives from the worst loss between this stage's margins and flat timing's
# (section 4.6.1, margins kept at the top's repair), here from the losses
# that run gap-03 measured on the layout with the flat references. The first
# pattern that matches the tile's port name gives it.
set hold_margins {
  input  {halo_west_* 9.0 halo_east_* 9.0 halo_spine_* 10.0 plane_* 10.0
          scalar_* 11.0 ctrl_* 8.0 rst_n 8.0 scan_* 5.0}
  output {halo_west_* 8.0 halo_east_* 8.0 halo_spine_* 9.0 plane_* 8.0
          psum_* 8.0 ctrl_* 9.0 scan_* 34.0}
}

proc hold_margin {port direction} {
  foreach {pattern margin} [dict get $::hold_margins $direction] {
    if {[string match $pattern $port]} {
      return $margin
    }
  }
  error "no hold margin for tile $direction $port"
}
set clock_period      1176.0
set hold_uncertainty  8.0
set setup_uncertainty 35.0

proc output_minimum {port} {
  expr {[string match halo_* $port] ? -30.0 : 0.0}
}

proc pin_required {pin side} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack   [get_property $pin slack_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e6
        || ![string is double -strict $slack] || abs($slack) >= 1e6} {
      continue
    }
    lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  return $values
}

proc tile_output_margins {} {
  set margins {}
  foreach tile $::tiles {
    foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
      set port [get_property $pin lib_pin_name]
      set early [pin_required $pin min]
      set late  [pin_required $pin max]
      if {![llength $early] || ![llength $late]} {
        continue
      }
      set hold [expr {$::tile_reference($tile,FF) + $::hold_uncertainty \
        - [tcl::mathfunc::max {*}$early] - [output_minimum $port]}]
      set setup [expr {[input_budget $port] - ($::clock_period + $::tile_reference($tile,SS) \
        - $::setup_uncertainty - [tcl::mathfunc::min {*}$late])}]
      lappend margins [list [get_full_name $pin] $hold $setup]
    }
  }
  return $margins
}

proc write_margins {file margins} {
  set out [open $file w]
  puts $out [format "%-40s %9s %9s" pin hold_ps setup_ps]
  foreach row [lsort -real -index 1 $margins] {
    puts $out [format "%-40s %9.1f %9.1f" {*}$row]
  }
  close $out
}

# Two rounds, since one buffer can fall short of a pin's deficit. Each round
# is routed and extracted before the next one measures.
# An input's buffer goes before the pin, at its driver; an output's after
# the pin, before every load of its net.
set padded {}
set refused {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set round 1} {$round <= 2} {incr round} {
  set margins [tile_input_margins]
  set output_margins [tile_output_margins]
  write_margins $stage_dir/tile_inputs_round_$round.rpt $margins
  write_margins $stage_dir/tile_outputs_round_$round.rpt $output_margins
  remove_fillers
  global_route -start_incremental
  set count 0
  set output_count 0
  foreach row [concat $margins $output_margins] {
    lassign $row name hold setup
    set pin [get_pins $name]
    set needed [hold_margin [get_property $pin lib_pin_name] [get_property $pin direction]]
    if {$hold >= $needed || $name in $refused} {
      continue
    }
    set pad [choose_pad [expr {$needed - $hold}] $setup]
    if {$pad eq ""} {
      lappend refused $name
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set loads [list $pin]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] \
        -filter "direction == output"] 0]
      incr count
    } else {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set driver $pin
      incr output_count
    }
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    if {[get_property $pin direction] ne "input"} {
      # Beside the output pin itself, not at the tile's origin
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend padded [insert_buffer -buffer_cell $pad -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name budget_pad -net_name budget_pad]
  }
  puts "eco: round $round padded $count tile inputs and $output_count tile outputs,\
    [llength $refused] refused for setup: $refused"
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $stage_dir/drc_pads_$round.rpt
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}
foreach buffer $padded {
  set_dont_touch $buffer
}

# =============================================================================
# Repair on extracted wires
# =============================================================================

# Ports are repaired against the mean over both levels, with the usual 5 ps
# in hand, where that is the tighter: input setup and output hold. Sign-off
# reads the top with the tiles as views and counts from the mean at the
# top's own registers, which rules input hold and output setup.
# Flat timing counts the ports from a tile's flop at the mean, so each port
# also gets that reference, at the tile's clock pin with the tile's part of
# the path added (flow/cgt_cluster/ports.tcl), and the tighter one binds.
set core_output_budgets {
  {noc_in_ready noc_out_valid noc_out_data[*]}                                      530
  {halo_*_tx_up halo_*_tx_valid halo_*_tx_row halo_*_tx_data[*] halo_*_rx_credit} 640
  {red_tx_valid red_tx_data[*]}                                                    590
}
proc set_repair_port_constraints {{outputs_by_flat 0}} {
  set core_outside [at_mean_arrival clk]
  set inputs {}
  foreach {ports budget} $::core_input_budgets {
    set_input_delay {*}$core_outside -max [expr {$budget + $::level_shift(SS)}] [get_ports $ports]
    lappend inputs [get_ports $ports] $budget
  }
  set outputs {}
  foreach {ports budget} $::core_output_budgets {
    set_output_delay {*}$core_outside -min [expr {-$::level_shift(FF)}] [get_ports $ports]
    lappend outputs [get_ports $ports] $budget
  }
  if {!$outputs_by_flat} {
    set outputs {}
  }
  set_flat_port_references $::reference_tile $outputs $inputs
}
set_repair_port_constraints

# Output slew reads about 12% higher in sign-off's extraction than here
# (noc_out_data[251] behind a hold buffer: 272 against 240 ps), so outputs
# are repaired to 200 ps.
set_max_transition 200 [all_outputs]

# The tiles' views leave a tile input some 400 ps of setup slack, so the
# repair never sees the input's budget, and on the layout of the register
# port's repair u_tile_4/plane_valid came 12.8 ps past it in flat timing
# (three slew buffers from lane 0). The steps after the repair took another
# 8 ps from it. An input within three times the margin of its budget takes
# a path delay limit whose slack at SS is its margin to the budget less
# twice the margin, so the repair below leaves it 15 ps. scan_en has no clk
# setup check at the tile (its slack is unbounded) and is left out.
set clock_period [get_property [get_clocks clk] period]
set budget_limits 0
foreach row [tile_input_margins] {
  lassign $row name hold setup
  if {$setup >= 3 * $budget_margin} {
    continue
  }
  set pin [get_pins $name]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    continue
  }
  set_max_delay [expr {$clock_period - $slack + $setup - 2 * $budget_margin}] -to $pin
  incr budget_limits
}
puts "eco: $budget_limits tile inputs held to their setup budget"

repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $extraction_rules]

# =============================================================================
# Hold cells beyond their margin
# =============================================================================

# The margin of a cell's class at the top: 5 ps, or the largest margin of
# the tile pins that its input is fed by and its output feeds, through
# buffers and delay cells. A run of hold cells that drives an output port
# stays whole, since its last cell is the port's buffer: taken out, five
# scan outputs were left driven by the tiles' pins.
proc hold_cell_margin {inst} {
  if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    return 1e6
  }
  set margin 5.0
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      break
    }
    set master [[$source getInst] getMaster]
    if {[$master getName] eq $::tile_master} {
      set margin [expr {max($margin, [hold_margin [[$source getMTerm] getName] output])}]
      break
    }
    if {![string match HB* [$master getName]] && ![string match BUF* [$master getName]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  set nets [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::tile_master} {
          set margin [expr {max($margin, [hold_margin [[$iterm getMTerm] getName] input])}]
        } elseif {[string match HB* [$master getName]] || [string match BUF* [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $margin
}

# The class margins already hold the losses to sign-off, and the repair
# after the removal pads any end that then misses 5 ps, so no spare is kept
# beyond them.
source flow/lib/hold_cells.tcl
set removal_spare 0.0
remove_spare_hold_cells $stage_dir

# =============================================================================
# The top's outputs against flat timing's reference
# =============================================================================

# The repair keeps the top's own reference on its outputs, and the stage pads
# each output that misses its margin against a flop at the mean over both
# levels (flow/cgt_cluster/ports.tcl), beside the port's pin. The margins
# follow the rule of section 4.6.1 from the worst loss of run gap-03 on the
# top's outputs (7.3, 6.9 and 6.4 ps) and the 5 ps allowance.
set top_output_margins {noc_* 13.0 halo_* 12.0 red_* 12.0}
proc top_output_margin {port} {
  foreach {pattern margin} $::top_output_margins {
    if {[string match $pattern $port]} {
      return $margin
    }
  }
  error "no hold margin for the top's output $port"
}
set core_outputs {}
foreach {ports budget} $core_output_budgets {
  lappend core_outputs {*}[get_ports $ports]
}
for {set round 1} {$round <= 2} {incr round} {
  set margins [flat_output_margins $reference_tile $core_outputs]
  write_margins $stage_dir/top_outputs_round_$round.rpt $margins
  remove_fillers
  global_route -start_incremental
  set count 0
  foreach row $margins {
    lassign $row name hold setup
    set needed [top_output_margin $name]
    if {$hold >= $needed || $name in $refused} {
      continue
    }
    set pad [choose_pad [expr {$needed - $hold}] $setup]
    if {$pad eq ""} {
      lappend refused $name
      continue
    }
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $pad -load_pins [get_ports $name] \
      -location [list $x $y] -buffer_name budget_pad -net_name budget_pad]
    set_dont_touch $buffer
    incr count
  }
  puts "eco: round $round padded $count of the top's outputs, [llength $refused] refused for setup"
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $stage_dir/drc_output_pads_$round.rpt
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# A port input whose hold cells went drives its wire over the tile to the
# spine with the chip's BUFx2 alone, and sign-off read noc_in_data[11] at
# 289 ps of slew at SS against 250, so slew is repaired once more.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10

# The slew repair resizes delay cells too: on the layout of the register
# port's repair it took 29 ps of hold from red_rx_data[27], which sign-off
# then read 9.8 ps short. The ends that then miss the margin are padded
# again, with the options of the repair after the removal.
if {![info exists ::removal_hold_options]} {
  set ::removal_hold_options {}
}
repair_timing -hold -hold_margin 5 {*}$::removal_hold_options

# Setup once more for the inputs held to their budgets, which alone lie
# within 5 ps of a setup limit here
repair_timing -setup -setup_margin 5

# An input wire with the spacing rule that found no track straight over its
# tile runs round along the die's edge: noc_in_data[155] of the layout at
# commit e45e0bf went 64 um west along the south edge and back along the
# spine, 260 um in all against 132 um straight, and sign-off read 257 ps of
# slew at its first cell against 250. Such a wire, over 1.5 times the
# straight way, loses the rule and is routed again, and takes the track beside its
# pin.
set block [ord::get_db_block]
set detoured 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - [$pin xMin]) + abs($y - [$pin yMin]))}]
  }
  if {[[$net getWire] getLength] > 1.5 * $reach} {
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
    incr detoured
  }
}
puts "eco: $detoured input wires routed again without the spacing rule"

# An input's port buffer is the chip's BUFx2, held from repair, and one on
# scan_mode drove loads up to 102 um away at 303 ps of slew at SS in
# sign-off (commit e45e0bf). A port buffer with a load over
# port_strong_reach away takes port_strong_cell.
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match port_buffer* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    continue
  }
  lassign [$inst getLocation] bx by
  set reach 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set reach [expr {max($reach, abs($x - $bx) + abs($y - $by))}]
    }
  }
  if {$reach > $port_strong_reach * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $port_strong_cell]
    $inst setDoNotTouch $held
    incr strengthened
  }
}
puts "eco: $strengthened port buffers made stronger"

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $stage_dir/drc_slew.rpt

read_constraints $func_sdc
free_case_inputs $free_inputs
free_reg_clk_enable
filler_placement $fill_cells
global_connect

# =============================================================================
# Save
# =============================================================================

check_placement
save_stage $stage_dir $top
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_margins $stage_dir/tile_inputs.rpt [tile_input_margins]
write_margins $stage_dir/tile_outputs.rpt [tile_output_margins]
report_stage $stage_dir eco $flow_corners

# The stage's own readings of the top's ports under its repair constraints,
# for the comparison with flat timing (scripts/port_gap.py)
source flow/lib/port_readings.tcl
set_repair_port_constraints 1
write_top_ports $stage_dir/top_ports.rpt [functional_top_ports] \
  [list "stage eco" "constraints repair" "reference $reference_tile/clk"]
