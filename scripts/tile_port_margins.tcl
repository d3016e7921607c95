# -----------------------------------------------------------------------------
# tile_port_margins.tcl
# Tile port margins of the top, tiles as views
# -----------------------------------------------------------------------------

# The margins are counted as in the eco stage's reports, in a session of one
# corner, as sign-off times the top. MARGIN_SDC names the mode's constraints
# (the functional ones by default). The top's own ports are read twice: under
# the constraints as sign-off reads them, and with the eco stage's repair
# constraints on top (inputs' setup and outputs' hold against the mean over
# both levels), into top_ports_sdc_CORNER.rpt and top_ports_eco_CORNER.rpt.
source flow/lib/design.tcl

set_thread_count $::env(THREADS)

set corner    $::env(MARGIN_CORNER)
set directory $::env(MARGIN_DIR)
file mkdir $directory

# =============================================================================
# Design
# =============================================================================

read_lefs
foreach lib $corner_files($corner) {
  read_liberty $lib
}
read_verilog $::env(MARGIN_NETLIST)
link_design cgt_cluster

set sdc [expr {[info exists ::env(MARGIN_SDC)] ? $::env(MARGIN_SDC) : "constraints/cgt_cluster.func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The SDC sets the port loads, which reach the timer only with parasitics
# read after them.
read_spef $::env(MARGIN_SPEF)

# =============================================================================
# Tile references
# =============================================================================

# A tile's flops lie the tile's own mean arrival after its clock pin, which
# is taken midway between its early and late arrival.
set tile_master cgt_tile
set views [lindex $::env(BLOCK_VIEWS) 1]
set in [open $views/$tile_master.registers_$corner.rpt]
regexp -line {^mean_ps\s+(\S+)} [read $in] -> tile_mean
close $in

# With MARGIN_TILE_SLEW=1 the tile's mean is moved by its view's clock tree
# arcs to the slew at its clock pin, as the eco stage counts since run
# gap-03 (flow/cgt_cluster/ports.tcl); without it, as before.
set tile_slew [expr {[info exists ::env(MARGIN_TILE_SLEW)] && $::env(MARGIN_TILE_SLEW)}]
if {$tile_slew} {
  source flow/cgt_cluster/ports.tcl
}
set tiles [lmap inst [find_instances $tile_master *] { $inst getName }]
foreach tile $tiles {
  set clock_pin [get_pins $tile/clk]
  set middle [expr {([get_property $clock_pin arrival_min_rise] \
    + [get_property $clock_pin arrival_max_rise]) / 2.0}]
  set shift [expr {$tile_slew ? [tile_tree_shift $clock_pin $corner ""] : 0.0}]
  set reference($tile) [expr {$middle + $tile_mean + $shift}]
}

# =============================================================================
# Budgets
# =============================================================================

set clock_period      1176.0
set hold_uncertainty  8.0
set setup_uncertainty 35.0

proc budget_max {port} {
  if {[string match halo_* $port]} {
    return 615.0
  } elseif {[string match scan_* $port]} {
    return 800.0
  }
  return 450.0
}

proc output_min {port} {
  expr {[string match halo_* $port] ? -30.0 : 0.0}
}

# =============================================================================
# Margins
# =============================================================================

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Arrival at the pin, or its required time (arrival plus slack for setup,
# less it for hold), over both edges
proc pin_times {pin side kind} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack   [get_property $pin slack_${side}_$edge]
    if {![finite $arrival] || ($kind eq "required" && ![finite $slack])} {
      continue
    }
    if {$kind eq "arrival"} {
      lappend values $arrival
    } elseif {$side eq "max"} {
      lappend values [expr {$arrival + $slack}]
    } else {
      lappend values [expr {$arrival - $slack}]
    }
  }
  return $values
}

set out [open $directory/tile_ports_$corner.rpt w]
puts $out "corner $corner"
puts $out "sdc $sdc"
puts $out "tile slew $tile_slew"
puts $out "netlist $::env(MARGIN_NETLIST)"
puts $out "parasitics $::env(MARGIN_SPEF)"
foreach tile $tiles {
  puts $out [format "reference %s %.3f" $tile $reference($tile)]
}
puts $out [format "%-40s %4s %9s %9s" pin dir hold_ps setup_ps]
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set early [pin_times $pin min arrival]
      set late  [pin_times $pin max arrival]
      if {![llength $early] || ![llength $late]} {
        continue
      }
      set hold  [expr {[tcl::mathfunc::min {*}$early] - $reference($tile)}]
      set setup [expr {[budget_max $port] - ([tcl::mathfunc::max {*}$late] - $reference($tile))}]
      set direction in
    } else {
      set early [pin_times $pin min required]
      set late  [pin_times $pin max required]
      if {![llength $early] || ![llength $late]} {
        continue
      }
      set hold [expr {$reference($tile) + $hold_uncertainty \
        - [tcl::mathfunc::max {*}$early] - [output_min $port]}]
      set setup [expr {[budget_max $port] - ($clock_period + $reference($tile) \
        - $setup_uncertainty - [tcl::mathfunc::min {*}$late])}]
      set direction out
    }
    puts $out [format "%-40s %4s %9.3f %9.3f" [get_full_name $pin] $direction $hold $setup]
  }
}
puts $out end
close $out

# =============================================================================
# The top's own ports
# =============================================================================

source flow/lib/port_readings.tcl
set header [list "corner $corner" "sdc $sdc" "netlist $::env(MARGIN_NETLIST)" \
  "parasitics $::env(MARGIN_SPEF)"]
set ports [functional_top_ports]
write_top_ports $directory/top_ports_sdc_$corner.rpt $ports [concat $header {{constraints sdc}}]

# The eco stage's repair constraints: the mean over both levels, the tiles'
# flops at their clock pin plus the tile's own mean, shifts the inputs'
# setup budget and the outputs' hold requirement (flow/cgt_cluster/eco.tcl).
set in [open $views/$tile_master.registers_$corner.rpt]
regexp -line {^count\s+(\d+)} [read $in] -> tile_count
close $in
# sdc.tcl counts the top's registers in one of two ways, by the timer.
if {[info commands ::clock_arrival::measure] ne ""} {
  lassign [::clock_arrival::measure clk] name top_pins means
  set top_count [dict size $top_pins]
} else {
  set top_count [dict size [lindex [::clock_arrival::sinks clk] 1]]
}
set top_mean [mean_clock_arrival clk]
set sum [expr {$top_count * $top_mean}]
foreach tile $tiles {
  set sum [expr {$sum + $tile_count * $reference($tile)}]
}
set both_level_mean [expr {$sum / ($top_count + [llength $tiles] * $tile_count)}]
set level_shift [expr {$both_level_mean - $top_mean}]

set core_outside [at_mean_arrival clk]
set core_input_budgets {
  {noc_in_valid noc_in_data[*] noc_out_ready}                           530
  {halo_*_rx_up halo_*_rx_valid halo_*_rx_row halo_*_rx_data[*] halo_*_tx_credit} 640
  {red_rx_valid red_rx_data[*]}                                         590
}
foreach {names budget} $core_input_budgets {
  set_input_delay {*}$core_outside -max [expr {$budget + $level_shift}] [get_ports $names]
}
set core_outputs [get_ports {noc_in_ready noc_out_valid noc_out_data[*] halo_*_tx_up
  halo_*_tx_valid halo_*_tx_row halo_*_tx_data[*] halo_*_rx_credit red_tx_valid red_tx_data[*]}]
set_output_delay {*}$core_outside -min [expr {-$level_shift}] $core_outputs

# Since run gap-03 the eco stage adds a reference at a tile's clock pin
# (flow/cgt_cluster/ports.tcl). In this session of one corner, that corner's
# figures stand for both of the stage's, hold being read at FF and setup at SS.
if {$tile_slew} {
  set ::flow_corners {FF SS}
  foreach stage_corner {FF SS} {
    set ::both_mean($stage_corner) $both_level_mean
    foreach tile $tiles {
      set ::tile_reference($tile,$stage_corner) $reference($tile)
      set clock_pin [get_pins $tile/clk]
      set ::tile_clock_mid($tile,$stage_corner) [expr {([get_property $clock_pin arrival_min_rise] \
        + [get_property $clock_pin arrival_max_rise]) / 2.0}]
    }
  }
  set outputs [list [get_ports {noc_in_ready noc_out_valid noc_out_data[*]}] 530 \
    [get_ports {halo_*_tx_up halo_*_tx_valid halo_*_tx_row halo_*_tx_data[*] halo_*_rx_credit}] 640 \
    [get_ports {red_tx_valid red_tx_data[*]}] 590]
  set inputs {}
  foreach {names budget} $core_input_budgets {
    lappend inputs [get_ports $names] $budget
  }
  set_flat_port_references [flat_reference_tile $tiles] $outputs $inputs
}
write_top_ports $directory/top_ports_eco_$corner.rpt $ports [concat $header [list \
  "constraints eco" [format "means top %.3f both %.3f shift %.3f" $top_mean $both_level_mean $level_shift] \
  "reference [get_full_name [lindex $core_outside 3]]"]]
