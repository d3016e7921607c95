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
    $output_term connect $previous
    puts "scan chain $chain: [llength $order] flops on $clock"
  }
}
