# -----------------------------------------------------------------------------
# ports.tcl
# Clock references of the top's repair, as flat timing sees them
# -----------------------------------------------------------------------------

# Flat timing counts a tile port from the mean arrival at the tile's flops,
# and the top's own ports from the register nearest the mean over both
# levels. The repair sees the tiles as views, so it takes both from the
# tile's clock pin and the tile's own figures. Run gap-03 measured where the
# two parted on the layout of release 1.2:
#
# - The tile's mean arrival in its views folder is taken with an ideal edge
#   at its clock pin (the views' constraints have no driving cell), where
#   the top drives the pin with 52 to 64 ps of slew. That put the tiles'
#   flops 8.5 ps early at FF against flat timing, and every tile input's
#   hold margin read as much too good.
# - The top's outputs were repaired against a register of the top, whose
#   clock path shares all but its last levels with the launching registers.
#   Pessimism removal then gave back 39 ps at FF, where flat timing, whose
#   reference is a tile's flop, shares the trunk alone and gives back 21 ps.
#
# These procedures give the repair the flat references: each tile's flops
# at its clock pin plus the tile's mean, moved by its own clock tree arcs to
# the slew that the pin sees, and the top's ports against a tile's clock
# pin, with the tile's share of the path added, so that only the path that
# flat timing shares earns pessimism removal.

# A flop's late and early arrival part from its midway one by more than the
# constraints' 5% derates, since early and late slews part along the tree:
# flat timing's reference flop of release 1.3 lay 26.1 ps late of its
# midway 366.2 ps at FF (7.1%), where 5% gives 18.3 (run gap-03). The
# tile's part of the path is therefore spread as the top's own path to the
# tile's clock pin is spread, late and early against midway, at each corner.
proc clock_spread {pin scene} {
  lassign [scene_arrivals $pin $scene] early late
  set middle [expr {($early + $late) / 2.0}]
  list [expr {$early / $middle}] [expr {$late / $middle}]
}

# =============================================================================
# The tile's tree arcs
# =============================================================================

# {index min max}: the rising clock tree arcs of the tile's view at a corner,
# by the slew at its clock pin, in ps
proc view_tree_arcs {corner} {
  set view [lsearch -inline $::corner_files($corner) */$::tile_master\_$corner.lib]
  if {$view eq ""} {
    error "no view of $::tile_master at $corner"
  }
  set in [open $view]
  set text [read $in]
  close $in
  set arcs {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(\s*"([^"]*)"}]
    if {![regexp $pattern $text -> template values]} {
      error "the view $view has no rising $kind clock tree arc"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*?index_1\(\s*"([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
      error "the view $view has no index for $template"
    }
    dict set arcs index [split [string map {" " ""} $index] ,]
    dict set arcs $kind [split [string map {" " ""} $values] ,]
  }
  if {[llength [dict get $arcs index]] != [llength [dict get $arcs min]]} {
    error "the clock tree arcs of $view do not match their index"
  }
  return $arcs
}

# Linear between the table's points, and flat beyond its ends
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Early and late slew of the rising clock at a pin, at one scene or, with
# none, in a session of one corner
proc clock_pin_slews {pin scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {
    report_slews {*}$options $pin
  }
  if {![regexp {\^\s*([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin]: $text"
  }
  list $early $late
}

# How much later the tile's flops lie behind its clock pin at the pin's own
# slew than at the ideal edge that its mean was taken with: the midpoint of
# the early and late tree arcs at the pin's early and late slew, less that
# at the table's first point (0 ps). At the tile's FF view, 40 ps of slew
# gave +7.1 ps by the arcs and +7.1 ps by timing the tile alone (gap-03).
proc tile_tree_shift {pin corner scene} {
  set arcs [view_tree_arcs $corner]
  set index [dict get $arcs index]
  if {[lindex $index 0] != 0} {
    error "the clock tree arcs of the $corner view start at [lindex $index 0] ps, not at 0"
  }
  lassign [clock_pin_slews $pin $scene] early late
  set at_pin [expr {([table_value $index [dict get $arcs min] $early] \
    + [table_value $index [dict get $arcs max] $late]) / 2.0}]
  set ideal [expr {([lindex [dict get $arcs min] 0] + [lindex [dict get $arcs max] 0]) / 2.0}]
  expr {$at_pin - $ideal}
}

# =============================================================================
# Means over both levels
# =============================================================================

# As both_level_means (levels.tcl), with each tile's flops at its clock pin
# plus the tile's mean plus its tree shift. Also fills ::tile_clock_mid and
# ::both_mean by corner, which the port references below take.
proc flat_level_means {stage} {
  set tiles [lmap inst [find_instances $::tile_master *] {$inst getName}]
  set top_count [llength [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? [continue] : $pin}
  }]]
  foreach corner $::flow_corners {
    set scene [string tolower $corner]
    lassign [tile_registers $corner] tile_count tile_mean
    set top_mean [mean_clock_arrival clk $scene]
    set sum [expr {$top_count * $top_mean}]
    set shifts {}
    foreach tile $tiles {
      set clock_pin [get_pins $tile/clk]
      set shift [tile_tree_shift $clock_pin $corner $scene]
      set ::tile_clock_mid($tile,$corner) [pin_midpoint $clock_pin $scene]
      set ::tile_reference($tile,$corner) [expr {$::tile_clock_mid($tile,$corner) + $tile_mean + $shift}]
      set sum [expr {$sum + $tile_count * $::tile_reference($tile,$corner)}]
      lappend shifts [format %.1f $shift]
    }
    set ::both_mean($corner) [expr {$sum / ($top_count + [llength $tiles] * $tile_count)}]
    set ::level_shift($corner) [expr {$::both_mean($corner) - $top_mean}]
    puts [format "%s: %s mean arrival %.1f ps at the top, %.1f over both levels; tile tree shifts %s ps" \
      $stage $corner $top_mean $::both_mean($corner) [join $shifts " "]]
  }
  return $tiles
}

# =============================================================================
# The top's ports against a tile's flops
# =============================================================================

# The tile whose flops' mean lies nearest the mean over both levels at every
# corner stands for flat timing's reference, a flop at that mean. Every tile
# takes its clock at the far end of the trunk, which is where the launching
# registers of the top part from it.
proc flat_reference_tile {tiles} {
  set best ""
  foreach tile $tiles {
    set off 0.0
    foreach corner $::flow_corners {
      set off [expr {max($off, abs($::tile_reference($tile,$corner) - $::both_mean($corner)))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $tile
      set best_off $off
    }
  }
  return $best
}

# Adds to the ports' own constraints a reference at the chosen tile's clock
# pin. The tile's part of the path, from its pin to a flop at the mean over
# both levels, is added with the spread of each side (clock_spread): late
# for an output's hold and an input's launch, early for an output's setup. Pessimism
# removal then gives back the path that the tile's pin shares with the
# launching or capturing register, as in flat timing. Hold is taken from
# FF and setup from SS, as the stage judges them. $outputs and $inputs are
# lists of port lists and their budgets.
proc set_flat_port_references {tile outputs inputs} {
  set pin [get_pins $tile/clk]
  set inside_ff [expr {$::both_mean(FF) - $::tile_clock_mid($tile,FF)}]
  set inside_ss [expr {$::both_mean(SS) - $::tile_clock_mid($tile,SS)}]
  lassign [clock_spread $pin ff] early_ff late_ff
  lassign [clock_spread $pin ss] early_ss late_ss
  set reference [list -clock clk -reference_pin $pin -add_delay]
  foreach {ports budget} $outputs {
    set_output_delay {*}$reference -min [expr {-$late_ff * $inside_ff}] $ports
    set_output_delay {*}$reference -max [expr {$budget - $early_ss * $inside_ss}] $ports
  }
  foreach {ports budget} $inputs {
    set_input_delay {*}$reference -max [expr {$budget + $late_ss * $inside_ss}] $ports
  }
  puts [format "port references at %s/clk: %.1f ps to a flop at the mean at FF, %.1f at SS" \
    $tile $inside_ff $inside_ss]
}

# =============================================================================
# The top's outputs by flat timing's reference, as numbers
# =============================================================================

# The repair over-padded the top's outputs under the reference at a tile's
# clock pin: they ended 16 to 20 ps past the 5 ps asked in flat timing, with
# 172 hold cells more on the top's register paths than under the top's own
# reference (run gap-03). The outputs are therefore padded by the stage
# itself, from a reading of each output against a flop at the mean over
# both levels that counts as the reference above does, and the repair keeps
# the top's own constraints on them.

# The clock drivers of a pin, from the pin back to the clock port
proc clock_drivers {pin} {
  set drivers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    lappend drivers [get_full_name $driver]
    set pin [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
  }
  return $drivers
}

# Early and late arrival of a rising clock at a pin, or the earliest and
# latest of either edge of data, at one scene
proc scene_arrivals {pin scene {edges clock}} {
  # A session of one corner has no scene of that name, and its one corner
  # stands for the scene.
  if {[catch {with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }}]} {
    with_output_to_variable text {
      report_arrival -digits 6 $pin
    }
  }
  set early {}
  set late {}
  set pattern [expr {$edges eq "clock" ? {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} \
    : {\(clk [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)}}]
  foreach {all low high} [regexp -all -inline $pattern $text] {
    lappend early $low
    lappend late $high
  }
  if {![llength $early]} {
    error "no arrival of clk at [get_full_name $pin] at $scene"
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# {port hold setup}: each output's hold at FF against a flop at the mean
# over both levels reached through the tile's clock pin, with pessimism
# removal on the path that the pin shares with the top's registers, and its
# setup slack under the stage's constraints.
proc flat_output_margins {tile ports} {
  set pin [get_pins $tile/clk]
  set top_path [clock_drivers [lindex [at_mean_arrival clk] 3]]
  set common ""
  foreach driver [clock_drivers $pin] {
    if {$driver in $top_path} {
      set common $driver
      break
    }
  }
  if {$common eq ""} {
    error "$tile/clk shares no clock driver with the top's registers"
  }
  lassign [scene_arrivals $pin ff] early late
  lassign [scene_arrivals [get_pins $common] ff] common_early common_late
  set inside [expr {$::both_mean(FF) - $::tile_clock_mid($tile,FF)}]
  set spread [expr {$late / (($early + $late) / 2.0)}]
  set required [expr {$late + $spread * $inside - ($common_late - $common_early) \
    + $::hold_uncertainty}]
  set margins {}
  foreach port $ports {
    lassign [scene_arrivals $port ff data] arrival
    set setup [get_property $port slack_max]
    lappend margins [list [get_full_name $port] [expr {$arrival - $required}] \
      [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? $setup : 1e6}]]
  }
  return $margins
}
