# -----------------------------------------------------------------------------
# tile_port_margins.tcl
# Tile port margins of the top, tiles as views
# -----------------------------------------------------------------------------

# The margins are counted as in the eco stage's reports, in a session of one
# corner, as sign-off times the top.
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

set ::clock_tree_built 1
read_sdc constraints/cgt_cluster.func.sdc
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

set tiles [lmap inst [find_instances $tile_master *] { $inst getName }]
foreach tile $tiles {
  set clock_pin [get_pins $tile/clk]
  set middle [expr {([get_property $clock_pin arrival_min_rise] \
    + [get_property $clock_pin arrival_max_rise]) / 2.0}]
  set reference($tile) [expr {$middle + $tile_mean}]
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
