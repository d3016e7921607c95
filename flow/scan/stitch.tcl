# -----------------------------------------------------------------------------
# stitch.tcl
# Stitch scan chains by placed location
# -----------------------------------------------------------------------------

# =============================================================================
# Clock of a flop
# =============================================================================

# Follows the clock net back through clock gates and buffers to a port.
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# =============================================================================
# Order
# =============================================================================

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are cut into one vertical strip a chain, west to east, and each chain
# snakes down and up narrow stripes. An even number of stripes ends the chain
# at the edge where it started.
proc chain_orders {flops chains stripe_width} {
  set located [lmap flop $flops { list $flop {*}[flop_center $flop] }]
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set group [lrange $located $first $last]
    set x_low  [lindex $group 0 1]
    set x_high [lindex $group end 1]
    set stripes [expr {max(2, int(ceil(double($x_high - $x_low + 1) / $stripe_width)))}]
    if {$stripes % 2} {
      incr stripes
    }
    set width [expr {double($x_high - $x_low + 1) / $stripes}]
    set buckets [lrepeat $stripes {}]
    foreach item $group {
      set stripe [expr {min($stripes - 1, int(([lindex $item 1] - $x_low) / $width))}]
      lset buckets $stripe [concat [lindex $buckets $stripe] [list $item]]
    }
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
      foreach item [lsort -integer $direction -index 2 [lindex $buckets $stripe]] {
        lappend order [lindex $item 0]
      }
    }
    lappend orders $order
  }
  return $orders
}

# A chain must not end on the first stage of a synchroniser, whose output is
# then seen unsynchronised at the scan port. The last other flop moves to the
# end.
proc end_off_synchronisers {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      set flop [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "scan chain holds only synchroniser first stages"
}

# =============================================================================
# Nets
# =============================================================================

proc net_of_iterm {iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name "${prefix}_[[$iterm getInst] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers that only drove a port that now leaves.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    return
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    set upstream {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach other $upstream {
      remove_unloaded $other
    }
  }
  odb::dbNet_destroy $net
}

# =============================================================================
# Stitch
# =============================================================================

proc scan_stitch {clock scan_inputs scan_outputs {stripe_um 12.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set flops {}
  set cache [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {![dict exists $cache $clock_net]} {
      dict set cache $clock_net [clock_port_of $clock_pin]
    }
    if {[dict get $cache $clock_net] eq $clock} {
      lappend flops $inst
    }
  }

  set chains [llength $scan_inputs]
  set orders [chain_orders $flops $chains [expr {int($stripe_um * $dbu)}]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [end_off_synchronisers [lindex $orders $chain]]
    set input_term [$block findBTerm [lindex $scan_inputs $chain]]
    set output_term [$block findBTerm [lindex $scan_outputs $chain]]

    set previous [$input_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [lindex $scan_inputs $chain]]
      $input_term connect $previous
    }
    foreach flop $order {
      set data_in [$flop findITerm SI]
      if {[$data_in getNet] ne "NULL"} {
        $data_in disconnect
      }
      $data_in connect $previous
      set previous [net_of_iterm [$flop findITerm QN] scan]
    }

    set old [$output_term getNet]
    if {$old ne "NULL"} {
      $output_term disconnect
      remove_unloaded $old
    }

    # The last flop also drives its own logic, so the port gets a buffer of
    # its own and meets no logic.
    set name [regsub -all {[^A-Za-z0-9]+} [$output_term getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_driver] ${name}buffer]
    $buffer setLocation {*}[flop_center $flop]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block ${name}net]
    [$buffer findITerm Y] connect $port_net
    $output_term connect $port_net
    puts "scan chain $chain: [llength $order] flops on $clock"
  }

  # The port buffers are new cells, so their supply pins join the grid's nets
  global_connect
}

# =============================================================================
# Stitch again by clock leaf
# =============================================================================

# Removes buffers that drive nothing now, back to the first net with a load.
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
    return
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    remove_unloaded_buffers $upstream
  }
}

# The net behind an input port's own buffers.
proc port_side_net {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [flop_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Nearest neighbour walk through the flops of one leaf, from a point.
proc walk_from {x y flops} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [flop_center $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [flop_center $flop] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Once the tree is built, a hop between leaves of different arrival needs
# hold delay, and a hop within a leaf seldom does. The chains are cut and
# ordered as before, but by the leaves' centroids, and each leaf's flops are
# walked in a row.
proc scan_restitch_by_leaf {clock scan_inputs scan_outputs {stripe_um 12.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_port_of [$inst findITerm CLK]] ne $clock} {
      continue
    }
    dict lappend leaves [$clock_net getName] $inst
  }

  # Leaves are cut into chains by flop count, west to east.
  set located {}
  dict for {leaf flops} $leaves {
    lappend located [list $leaf {*}[centroid $flops] [llength $flops]]
  }
  set located [lsort -integer -index 1 $located]
  set total [tcl::mathop::+ {*}[lmap item $located { lindex $item 3 }]]
  set chains [llength $scan_inputs]
  set groups [lrepeat $chains {}]
  set counted 0
  foreach item $located {
    set chain [expr {min($chains - 1, $counted * $chains / $total)}]
    lset groups $chain [concat [lindex $groups $chain] [list $item]]
    incr counted [lindex $item 3]
  }

  # Leaves snake down and up stripes, and flops follow within each leaf.
  set orders {}
  set stripe_width [expr {int($stripe_um * $dbu)}]
  foreach group $groups {
    set x_low  [lindex $group 0 1]
    set x_high [lindex $group end 1]
    set stripes [expr {max(2, int(ceil(double($x_high - $x_low + 1) / $stripe_width)))}]
    set width [expr {double($x_high - $x_low + 1) / $stripes}]
    set buckets [lrepeat $stripes {}]
    foreach item $group {
      set stripe [expr {min($stripes - 1, int(([lindex $item 1] - $x_low) / $width))}]
      lset buckets $stripe [concat [lindex $buckets $stripe] [list $item]]
    }
    set order {}
    set x [lindex $group 0 1]
    set y [lindex $group 0 2]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
      foreach item [lsort -integer $direction -index 2 [lindex $buckets $stripe]] {
        set walk [walk_from $x $y [dict get $leaves [lindex $item 0]]]
        lassign [flop_center [lindex $walk end]] x y
        lappend order {*}$walk
      }
    }
    lappend orders [end_off_synchronisers $order]
  }

  # Every new hop is joined before an old net is cleared, so that no net
  # that a flop drives is left without loads on the way.
  set old_nets {}
  set last_nets {}
  foreach order $orders port $scan_inputs {
    set previous [port_side_net [[$block findBTerm $port] getNet]]
    foreach flop $order {
      set data_in [$flop findITerm SI]
      set old [$data_in getNet]
      if {$old ne "NULL"} {
        $data_in disconnect
        lappend old_nets [$old getName]
      }
      $data_in connect $previous
      set previous [net_of_iterm [$flop findITerm QN] scan]
    }
    lappend last_nets $previous
  }

  foreach order $orders group $groups port $scan_outputs previous $last_nets {
    set output_term [$block findBTerm $port]
    set old [$output_term getNet]
    $output_term disconnect
    lappend old_nets [$old getName]
    set name [regsub -all {[^A-Za-z0-9]+} $port _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_driver] ${name}buffer_leaf]
    $buffer setLocation {*}[flop_center [lindex $order end]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block ${name}net_leaf]
    [$buffer findITerm Y] connect $port_net
    $output_term connect $port_net
    puts "scan chain $port: [llength $order] flops on $clock in [llength $group] leaves"
  }
  global_connect

  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded_buffers $net
    }
  }
}
