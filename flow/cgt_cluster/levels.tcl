# -----------------------------------------------------------------------------
# levels.tcl
# Mean clock arrival over the flops of both levels
# -----------------------------------------------------------------------------

# Flat timing sees the tiles' flops, so there the ports count from the mean
# arrival over the flops of both levels. The flow, like sign-off, sees the
# tiles as views, and its mean is the top's registers alone, which lie 20 to
# 30 ps earlier; the top meets both. A tile's flops follow from its clock pin
# plus the tile's own mean, which its views folder gives for each corner.
proc tile_registers {corner} {
  set folder [lindex $::env(BLOCK_VIEWS) 1]
  set in [open $folder/$::tile_master.registers_$corner.rpt]
  set text [read $in]
  close $in
  regexp -line {^count\s+(\d+)} $text -> count
  regexp -line {^mean_ps\s+(\S+)} $text -> mean
  list $count $mean
}

# Midway between early and late arrival at a pin, at one corner
proc pin_midpoint {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Fills ::level_shift(CORNER), the later mean over both levels less the
# top's own, and ::tile_reference(TILE,CORNER), the mean arrival at each
# tile's flops, and prints both means with the stage's name.
proc both_level_means {stage} {
  set tiles [lmap inst [find_instances $::tile_master *] {$inst getName}]
  set top_count [llength [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? [continue] : $pin}
  }]]
  foreach corner $::flow_corners {
    set scene [string tolower $corner]
    lassign [tile_registers $corner] tile_count tile_mean
    set top_mean [mean_clock_arrival clk $scene]
    set sum [expr {$top_count * $top_mean}]
    foreach tile $tiles {
      set clock_pin [get_pins $tile/clk]
      set ::tile_reference($tile,$corner) [expr {[pin_midpoint $clock_pin $scene] + $tile_mean}]
      set sum [expr {$sum + $tile_count * $::tile_reference($tile,$corner)}]
    }
    set both_mean [expr {$sum / ($top_count + [llength $tiles] * $tile_count)}]
    set ::level_shift($corner) [expr {$both_mean - $top_mean}]
    puts [format "%s: %s mean arrival %.1f ps at the top, %.1f over both levels" \
      $stage $corner $top_mean $both_mean]
  }
  return $tiles
}

# The top's functional inputs by budget, and its outputs
set core_input_budgets {
  {noc_in_valid noc_in_data[*] noc_out_ready}                           530
  {halo_*_rx_up halo_*_rx_valid halo_*_rx_row halo_*_rx_data[*] halo_*_tx_credit} 640
  {red_rx_valid red_rx_data[*]}                                         590
}

# Before extraction the layout tool reads the top's clock tree 40 to 55 ps
# slower at FF than it is (the mean at the top's registers 388 ps on global
# routes against 332 ps extracted, where the tiles' clock pins move far
# less), so every path from a tile output or a port input to a register of
# the top looks short of hold by about that much. Their hold repair waits for
# the eco stage's extracted wires. The caller restores the constraints.
# Paths into tile inputs wait too, because the eco stage pads them against
# their budgets and keeps the setup budget: on estimates, the tree step's
# repair had given plane_addr of the outer columns a delay cell that left
# them 30 ps past their setup budget.
proc defer_level_hold {} {
  set tile_pins [lmap inst [find_instances $::tile_master *] { string cat [$inst getName] /* }]
  set tile_outputs [get_pins -quiet -filter "direction == output" $tile_pins]
  set tile_inputs {}
  foreach pin [get_pins -quiet -filter "direction == input" $tile_pins] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend tile_inputs $pin
    }
  }
  set inputs {}
  foreach {ports budget} $::core_input_budgets {
    lappend inputs {*}[get_ports $ports]
  }
  set_false_path -hold -through $tile_outputs
  set_false_path -hold -through $tile_inputs
  set_false_path -hold -from $inputs
  puts [format "hold repair of %d tile outputs, %d tile inputs and %d port inputs waits for the eco stage" \
    [llength $tile_outputs] [llength $tile_inputs] [llength $inputs]]
}
