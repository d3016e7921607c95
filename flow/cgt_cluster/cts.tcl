# -----------------------------------------------------------------------------
# cts.tcl
# Clock trunk, tile tree, top registers' tree and repair
# -----------------------------------------------------------------------------

source flow/cgt_cluster/setup.tcl

set stage_dir $build_dir/cts
open_stage $flow_corners $build_dir/place/$top.odb $func_sdc $free_inputs
free_reg_clk_enable
source_hooks cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {microns} {
  expr {int(round($microns * $::dbu))}
}

proc to_um {value} {
  expr {double($value) / $::dbu}
}

# A buffer of the trunk or the tile tree at a place, driving a new net of the
# given name. Both stay as built: the tree builder and the repairs leave them.
# The buffer's name adds _buffer, because a netlist reader refuses a cell that
# has the name of a net.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# =============================================================================
# Sinks
# =============================================================================

set clock_net [[$block findBTerm clk] getNet]
set tiles [find_instances $tile_master u_tile_*]
set south_tiles [lrange $tiles 0 [expr {$tile_columns - 1}]]
set north_tiles [lrange $tiles $tile_columns end]
set spine_low  [to_um [[[lindex $south_tiles 0] getBBox] yMax]]
set spine_high [to_um [[[lindex $north_tiles 0] getBBox] yMin]]
set spine_y    [expr {($spine_low + $spine_high) / 2}]
set middle_x   [expr {[to_um [[$block getDieArea] xMax]] / 2}]

set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# =============================================================================
# Trunk
# =============================================================================

# The entry buffer stands in the entry rows under the port and drives the
# wire down the west margin to the first trunk buffer at the top of the
# spine's west end. The trunk then runs along the middle of the spine to the
# middle buffer.
set entry_row ""
foreach row [$block getRows] {
  if {[string match entry_row_* [$row getName]] && ($entry_row eq ""
      || [lindex [$row getOrigin] 1] > [lindex [$entry_row getOrigin] 1])} {
    set entry_row $row
  }
}
if {$entry_row eq ""} {
  error "no entry rows in the west margin"
}

# The entry rows' blockage comes off, now that the entry buffer goes in.
set xs {}
set ys {}
foreach row [$block getRows] {
  if {[string match entry_row_* [$row getName]]} {
    set box [$row getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set entry_rows_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign $entry_rows_box west south east north
  if {[$box xMin] >= $west && [$box yMin] >= $south && [$box xMax] <= $east && [$box yMax] <= $north} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} {
  error "expected one blockage over the entry rows, found $opened"
}
set entry_x [to_um [expr {[lindex [$entry_row getOrigin] 0] + 2 * [[$entry_row getSite] getWidth]}]]
set entry_y [to_um [lindex [$entry_row getOrigin] 1]]
set net  [clock_buffer clk_entry $entry_cell $entry_x $entry_y $clock_net]
set net  [clock_buffer clk_trunk_0 $trunk_cell 2.0 [expr {$spine_high - 1.0}] $net]
set hops [expr {max(1, int(round(($middle_x - 2.0) / $trunk_step)))}]
set hop_length [expr {($middle_x - 2.0) / $hops}]
for {set hop 1} {$hop < $hops} {incr hop} {
  set net [clock_buffer clk_trunk_$hop $trunk_cell [expr {2.0 + $hop * $hop_length}] $spine_y $net]
}
set middle_net [clock_buffer clk_middle $trunk_cell $middle_x $spine_y $net]

# =============================================================================
# Tile tree
# =============================================================================

# A branch buffer between each pair of columns drives the clock pins in the
# middle of those four tiles' spine edges, so every tile pin lies one branch
# from the middle. With a buffer for each column under the branch (cluster-13)
# the east tiles' pins were clocked 28 ps later, and the top's registers took
# delay buffers to match. The pins join after the top's tree is built,
# because the tree builder would otherwise delay the top's registers to its
# own estimate of the tiles, which does not see the wide wires.
set tile_pins {}
for {set pair 0} {$pair < $tile_columns / 2} {incr pair} {
  set columns [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set column_x {}
  foreach column $columns {
    set box [[[lindex $south_tiles $column] findITerm clk] getBBox]
    lappend column_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
  set branch [clock_buffer clk_branch_$pair $trunk_cell $x $spine_y $middle_net]
  foreach column $columns {
    foreach tile [list [lindex $south_tiles $column] [lindex $north_tiles $column]] {
      lappend tile_pins [$tile findITerm clk] $branch
    }
  }
}

# =============================================================================
# Top registers
# =============================================================================

set top_root [odb::dbInst_create $block [[ord::get_db] findMaster $top_root_cell] clk_top_buffer]
$top_root setLocation [to_dbu [expr {$middle_x + 3.0}]] [to_dbu [expr {$spine_y + 2.0}]]
$top_root setPlacementStatus PLACED
[$top_root findITerm A] connect $middle_net
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[$top_root findITerm Y] connect $top_net
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect $top_net
  }
}
global_connect
detailed_placement

# =============================================================================
# Trunk wires
# =============================================================================

# The detailed router tapers the whole of a net with a non-default rule to
# the layer's own width (every trunk net of cluster-10), and the tree step then
# priced a trunk that was 30 ps slower when extracted. The trunk keeps to the
# top layers at their own width, so that the tree is balanced against the
# wires as they are routed.
foreach name [clock_trunk_nets] {
  [$block findNet $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(entry|trunk_[0-9]+|middle|branch_[0-9]+)_buffer$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The layers of the trunk's wires are a setting of the layout tool alone.
source_hooks clock_trunk
estimate_parasitics -placement

# =============================================================================
# Trees
# =============================================================================

# The builder balances the top's registers and clock gates from clk_top, and
# builds reg_clk's tree in the register port. Its leaves take up to 32 flops
# within 80 um. With the default reach, one placement of the 37 um spine
# gave leaves of 16 flops and 491 buffers, another leaves of 32 and 360.
if {![info exists ::layout_cts_options]} {
  set ::layout_cts_options {}
}
clock_tree_synthesis -root_buf $clock_root -buf_list $top_clock_buffers \
  -sink_clustering_enable -sink_clustering_size 32 -sink_clustering_max_diameter 80 \
  {*}$::layout_cts_options

foreach {iterm net} $tile_pins {
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch 1
}

# =============================================================================
# Balance of the two levels
# =============================================================================

# Port budgets now count from the trees' mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints $func_sdc
free_case_inputs $free_inputs
free_reg_clk_enable
estimate_parasitics -placement

# Mean late arrival at the top's registers and at the tiles' own, these from
# each tile pin and the middle of the range that the tile's report gives.
proc mean_arrivals {} {
  lassign [clock_arrivals clk] registers blocks
  set values [dict values $registers]
  set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [dict get [block_clock_reports] $::tile_master] count low high
  set pins [dict values $blocks]
  set tile_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + ($low + $high) / 2}]
  list $top_mean $tile_mean
}

# A buffer of the given cell ahead of a load pin of a tree net, driven from
# that net.
proc delay_ahead {iterm name cell} {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] ${name}_buffer]
  $inst setLocation [expr {[$box xMin] - [to_dbu 2.0]}] [$box yMin]
  $inst setPlacementStatus PLACED
  # The load may be a buffer of the tile tree, which is held as built.
  set load [$iterm getInst]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  [$inst findITerm A] connect $net
  $net setDoNotTouch 1
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $load setDoNotTouch $held
  $inst setDoNotTouch 1
  $output setDoNotTouch 1
}

# Takes a buffer of delay_ahead out again.
proc undo_delay {iterm name} {
  set inst [$::block findInst ${name}_buffer]
  set net [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set load [$iterm getInst]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  $net setDoNotTouch 0
  $output setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $iterm connect $net
  $net setDoNotTouch 1
  $load setDoNotTouch $held
}

# The root pins that a round delays: the top's, or both branches of the
# tile tree.
proc balance_pins {side} {
  if {$side eq "top"} {
    return [list [[$::block findInst clk_top_buffer] findITerm A] clk_top]
  }
  set pins {}
  for {set pair 0} {$pair < $::tile_columns / 2} {incr pair} {
    lappend pins [[$::block findInst clk_branch_${pair}_buffer] findITerm A] clk_branch_$pair
  }
  return $pins
}

# The miss of the top's mean from its aim, balance_lead ahead of the
# tiles' mean
proc balance_miss {} {
  lassign [mean_arrivals] top_mean tile_mean
  puts [format "balance: top registers %.1f ps, tile registers %.1f ps" $top_mean $tile_mean]
  expr {$tile_mean - $top_mean - $::balance_lead}
}

# The top's tree comes out some 40 ps earlier or later from one placement to
# the next, while the tiles follow the fixed trunk. The earlier side gets a
# buffer ahead of its root, the top's or both branches, until the top's mean
# lies within balance_tolerance of its aim. Each round tries every cell of
# balance_cells and keeps the one that comes nearest the aim, if it comes
# nearer than none; a single cell's step of 25 ps left the top at 3 or 22 ps
# ahead of the tiles, not at 13, and halving the tolerance made the rounds
# swing between the two sides.
set miss [balance_miss]
for {set round 0} {$round < $balance_rounds && abs($miss) > $balance_tolerance} {incr round} {
  set side [expr {$miss > 0 ? "top" : "tiles"}]
  set best ""
  set best_miss $miss
  foreach cell $balance_cells {
    foreach {iterm name} [balance_pins $side] {
      delay_ahead $iterm ${name}_delay_$round $cell
    }
    estimate_parasitics -placement
    set tried [balance_miss]
    foreach {iterm name} [balance_pins $side] {
      undo_delay $iterm ${name}_delay_$round
    }
    if {abs($tried) < abs($best_miss)} {
      set best $cell
      set best_miss $tried
    }
  }
  if {$best eq ""} {
    break
  }
  foreach {iterm name} [balance_pins $side] {
    delay_ahead $iterm ${name}_delay_$round $best
  }
  global_connect
  estimate_parasitics -placement
  set miss [balance_miss]
}

# The root buffer's size gives the finer steps.
set root [$block findInst clk_top_buffer]
set root_master [$root getMaster]
foreach cell $balance_root_cells {
  $root swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  set tried [balance_miss]
  if {abs($tried) < abs($miss)} {
    set miss $tried
    set root_master [$root getMaster]
  }
}
$root swapMaster $root_master
estimate_parasitics -placement
puts "balance: root [$root_master getName], [format %.1f $miss] ps from the aim"

# =============================================================================
# Halo link launch registers
# =============================================================================

# The registers that launch the halo links' outputs take launch_delay_cell
# ahead of their clock pins, one for each leaf that clocks them. The
# specification counts the cluster's output hold from the mean arrival over
# both levels, where the tiles' registers lie some 25 ps after the top's at
# FF; flat timing of the layout at commit 951fe61 read halo_e_tx_data[4] at
# -7.6 ps of hold, launched 21 ps before the top's own mean. A later launch
# mends the hold of all these outputs without a delay cell on any of them,
# and their setup budgets have over 100 ps to spare.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock pins of the top's registers that drive the named outputs through
# inverters and buffers alone, as a dict from clock net to pins.
proc launch_clock_pins {patterns} {
  set found {}
  foreach port [find_ports $patterns] {
    set net [[$::block findBTerm $port] getNet]
    for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set clock_iterm [$inst findITerm CLK]
        dict lappend found [[$clock_iterm getNet] getName] "[$inst getName]/CLK"
        break
      }
      if {![string match INV* $master] && ![string match BUF* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $found
}

set delayed 0
dict for {net pins} [launch_clock_pins $launch_delay_outputs] {
  set pins [lsort -unique $pins]
  set buffer [insert_buffer -buffer_cell $launch_delay_cell \
    -load_pins [get_pins $pins] -buffer_name launch_delay -net_name launch_clock]
  incr delayed [llength $pins]
}
puts "halo links: $delayed launch registers behind their own clock buffers"
foreach inst [$block getInsts] {
  if {[string match launch_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

# Stitched by place alone, one hop in eight of the top's chains joined leaves
# whose arrivals differ, and took hold delay. The chains are stitched again,
# leaf by leaf, now that the leaves exist.
set core_inputs  [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]
set core_outputs [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]
scan_restitch_by_leaf clk $core_inputs $core_outputs
global_connect
estimate_parasitics -placement

# =============================================================================
# Timing repair behind the trees
# =============================================================================

# Paths through tile pins and from port inputs take their hold repair in the
# eco stage (flow/cgt_cluster/levels.tcl). The setup repair goes behind the
# deferral, because it mends hold on the way: ahead of it, it turned a buffer
# on plane_addr of an outer column into a delay cell.
source flow/cgt_cluster/levels.tcl
defer_level_hold
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5
read_constraints $func_sdc
free_case_inputs $free_inputs
free_reg_clk_enable
detailed_placement
check_placement
estimate_parasitics -placement

save_stage $stage_dir $top
report_stage $stage_dir cts $flow_corners
write_clock_report $stage_dir/clocks.rpt clk [block_clock_reports]
report_clock_latency -clocks {clk reg_clk} > $stage_dir/latency.rpt
