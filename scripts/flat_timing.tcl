# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the cluster across both levels
# -----------------------------------------------------------------------------

# The tile is read as its netlist here, never as its abstract and views.
unset -nocomplain ::env(BLOCK_VIEWS)
source flow/lib/design.tcl

set_thread_count $::env(THREADS)

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set directory $::env(FLAT_DIR)
file mkdir $directory

# =============================================================================
# Design
# =============================================================================

# Hierarchy is kept, because read_spef -path needs the tile's ports.
read_lefs
foreach lib $corner_files($corner) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design -hier cgt_cluster

# Linking gives each copy of the tile a module of its own, named after the
# instance (cgt_tile_u_tile_1).
set tiles {}
foreach modinst [[ord::get_db_block] getModInsts] {
  if {[regexp {^cgt_tile(_|$)} [[$modinst getMaster] getName]]} {
    lappend tiles [$modinst getName]
  }
}
set tiles [lsort -dictionary $tiles]

read_spef $::env(FLAT_CLUSTER_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints know the tiles by their views alone. Inside the tiles
# the SRAMs have a typical view only, so they take the tile's 10% here too.
foreach master $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# =============================================================================
# Netlist queries
# =============================================================================

# The flat net of a pin or port, across the tile's edge
proc flat_net {object} {
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return NULL
  }
  [ord::get_db_block] findNet [get_full_name $net]
}

# Cell pins and ports on a flat net, as the timer names them, each with its
# role on the net (driver or load)
proc flat_pins {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [string map {\\ {}} [[$iterm getInst] getName]]
    set role [expr {[$iterm getIoType] eq "OUTPUT" ? "driver" : "load"}]
    lappend pins [get_pins "$inst/[[$iterm getMTerm] getName]"] $role
  }
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
    lappend pins [get_ports [$bterm getName]] $role
  }
  return $pins
}

# The timer gives an infinite time where no path arrives or is required.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# 0 or 1 where the pin is constant in this mode, X otherwise
proc logic_value {pin} {
  with_output_to_variable text { report_constant $pin }
  if {[regexp {\s([01X])\s*$} [string trim $text] -> value]} {
    return $value
  }
  return X
}

# =============================================================================
# Clock arrival without derates
# =============================================================================

# Insertion is judged on the tree's delay at the corner, without the on-chip
# variation that the derates add for setup and hold. With FLAT_DERATES=none
# every derate read above is removed, those of the constraints and of the
# SRAMs, and the session writes insertion.rpt alone. The timer's constraints
# are written back and searched, so the log shows the derates before and after.
proc derates_in_force {path} {
  write_sdc $path
  set in [open $path]
  set lines [lsearch -all -inline [split [read $in] \n] "set_timing_derate *"]
  close $in
  file delete $path
  return $lines
}

if {[info exists ::env(FLAT_DERATES)] && $::env(FLAT_DERATES) eq "none"} {
  foreach line [derates_in_force $directory/derates.sdc] {
    puts "derate read: $line"
  }

  unset_timing_derate
  set remaining [derates_in_force $directory/derates.sdc]
  foreach line $remaining {
    puts "derate in force: $line"
  }
  if {![llength $remaining]} {
    puts "derates in force: none"
    set remaining none
  }

  set out [open $directory/insertion.rpt w]
  puts $out "mode $mode"
  puts $out "corner $corner"
  foreach line $remaining {
    puts $out "derate $line"
  }
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[finite $early] && [finite $late]} {
      puts $out [format "flop %s %.3f %.3f" [get_full_name $pin] $early $late]
    } else {
      puts $out "flop [get_full_name $pin] - -"
    }
  }
  puts $out end
  close $out
  exit
}

# =============================================================================
# Parasitics
# =============================================================================

# Each driver that lacks parasitics is listed with the pins on its net and
# its logic value, since an open output or a tied net changes no timing.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set out [open $directory/annotation.rpt w]
puts $out "mode $mode"
puts $out "corner $corner"
set kind ""
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {Found \d+ partially unannotated} $line]} {
    set kind partial
  } elseif {$name ne ""} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    # An output on no net has no load.
    set others [expr {max(0, [llength [flat_pins [flat_net $driver]]] / 2 - 1)}]
    puts $out [format "%s %s loads %d value %s" $kind $name $others [logic_value $driver]]
  }
}
puts $out end
close $out

# =============================================================================
# Paths
# =============================================================================

report_checks -path_delay max -group_path_count 10 -digits 1 \
  -fields {slew capacitance fanout} > $directory/paths_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $directory/paths_hold.txt

# The uncertainty of clk is read off its worst paths, for the port figures.
set uncertainty {}
foreach side {max min} {
  with_output_to_variable text {
    report_checks -path_delay $side -path_group clk -format full_clock_expanded -digits 3
  }
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    error "no clock uncertainty on the worst $side path of clk"
  }
  lappend uncertainty [expr {abs($value)}]
}

set out [open $directory/timing.rpt w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "tiles [join $tiles ,]"
foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_CLUSTER_NETLIST FLAT_CLUSTER_SPEF FLAT_SDC} {
  puts $out "input [string tolower [string range $name 5 end]] $::env($name)"
}
puts $out [format "period %.3f" [get_property [get_clocks clk] period]]
puts $out [format "uncertainty %.3f %.3f" {*}$uncertainty]
puts $out [format "slack setup %.3f" [worst_slack -max]]
puts $out [format "slack hold %.3f" [worst_slack -min]]
puts $out end
close $out

# =============================================================================
# Clock arrival at every flop
# =============================================================================

# Early and late arrival of the rising edge at each flop of clk. Flops on no
# clock at all are listed too, since the clock check must not skip them.
set clk_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
set clocked {}
foreach pin [concat $clk_pins [all_registers -clock reg_clk -edge_triggered -clock_pins]] {
  dict set clocked [get_full_name $pin] 1
}

set out [open $directory/clock.rpt w]
puts $out "mode $mode"
puts $out "corner $corner"
foreach pin $clk_pins {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {[finite $early] && [finite $late]} {
    puts $out [format "flop %s %.3f %.3f" [get_full_name $pin] $early $late]
  } else {
    puts $out "flop [get_full_name $pin] - -"
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    puts $out "unclocked [get_full_name $pin]"
  }
}
puts $out end
close $out

# =============================================================================
# Tile ports
# =============================================================================

# Each port is timed at the cell pins on its net inside the tile: arrival at
# the loads of an input, required time at the driver of an output. The short
# wire between the port and those pins is thus counted against the budget.
# Only pins with both an arrival and a slack count, so that a load whose
# check the mode turns off (a scan input in func) is left out. A required
# time is the arrival plus the slack for setup, less it for hold.
proc port_times {pins side value} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [pin_property $pin arrival_${side}_$edge]
      set slack [pin_property $pin slack_${side}_$edge]
      if {![finite $arrival] || ![finite $slack]} {
        continue
      }
      if {$value eq "arrival"} {
        lappend values $arrival
      } elseif {$side eq "max"} {
        lappend values [expr {$arrival + $slack}]
      } else {
        lappend values [expr {$arrival - $slack}]
      }
    }
  }
  return $values
}

# Ports of the top carry fewer properties than cell pins.
proc pin_property {pin property} {
  if {[catch {get_property $pin $property} value]} {
    return ""
  }
  return $value
}

set out [open $directory/ports.rpt w]
puts $out "mode $mode"
puts $out "corner $corner"
foreach tile $tiles {
  foreach port [get_pins -of_objects [get_cells $tile]] {
    set name [get_property $port name]
    foreach list {inside_driver inside_load outside_driver outside_load} {
      set $list {}
    }
    foreach {pin role} [flat_pins [flat_net $port]] {
      set side [expr {[string match $tile/* [get_full_name $pin]] ? "inside" : "outside"}]
      lappend ${side}_$role $pin
    }

    # A clock pin is judged by the clock check, not as a port path.
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set clocks [lmap pin [concat $inside_driver $outside_driver] {
      expr {[llength [pin_property $pin clocks]] ? $pin : [continue]}
    }]
    if {[llength $clocks]} {
      puts $out [format "port %s %s %s - - clock" $tile $name $direction]
      continue
    }

    if {$direction eq "in"} {
      set drivers $outside_driver
      set ends    $inside_load
      set late  [port_times $ends max arrival]
      set early [port_times $ends min arrival]
      set late  [expr {[llength $late]  ? [format %.3f [tcl::mathfunc::max {*}$late]]  : "-"}]
      set early [expr {[llength $early] ? [format %.3f [tcl::mathfunc::min {*}$early]] : "-"}]
    } else {
      set drivers $inside_driver
      set ends    $outside_load
      set late  [port_times $drivers max required]
      set early [port_times $drivers min required]
      set late  [expr {[llength $late]  ? [format %.3f [tcl::mathfunc::min {*}$late]]  : "-"}]
      set early [expr {[llength $early] ? [format %.3f [tcl::mathfunc::max {*}$early]] : "-"}]
    }

    # Why a port has no time: a constant, nothing at one end, no check in
    # this mode, or no clock at its start, which is a fault.
    set reason timed
    if {$late eq "-" || $early eq "-"} {
      set launched [lmap pin $drivers { expr {[finite [pin_property $pin arrival_max_rise]] ? $pin : [continue]} }]
      if {[llength $drivers] && [logic_value [lindex $drivers 0]] ne "X"} {
        set reason constant
      } elseif {![llength $drivers] || ![llength $ends]} {
        set reason unloaded
      } elseif {[llength $launched]} {
        set reason unchecked
      } else {
        set reason nopath
      }
    }
    puts $out [format "port %s %s %s %s %s %s" $tile $name $direction $late $early $reason]
  }
}
puts $out end
close $out

# =============================================================================
# The top's own ports
# =============================================================================

# Hold and setup of each functional port of the top, with the clock paths of
# its worst paths, in the form of the eco stage's readings (run gap-03).
source flow/lib/port_readings.tcl
write_top_ports $directory/top_ports.rpt [functional_top_ports] \
  [list "mode $mode" "corner $corner" "constraints flat"]

# =============================================================================
# Fixed latencies
# =============================================================================

# Registers of each fixed latency by their RTL names: the result register,
# the pipeline stages named in the specification, and the register at the
# end. A number caught by a start or end pattern names the tile.
set latencies {
  psum {
    start  {^u_tile_(\d+)/u_dot\.psum_[gd]\[\d+\]}
    stages {{^u_tile_\d+/u_if\.psum_[gd]\[\d+\]} {^u_spine_psum_\d\.stage_out\[\d+\]}}
    end    {^u_collector\.g_bank\[\d\]\.g_slot\[(\d)\]\.slot_value\[\d+\]}
  }
  scalar {
    start  {^u_scalar_unit\.(?:alpha|beta)\[\d+\]}
    stages {{^u_spine_scalar_\d\.stage_out\[\d+\]} {^u_tile_\d+/u_if\.(?:alpha|beta)_q\[\d+\]}}
    end    {^u_tile_(\d+)/u_if\.(?:alpha|beta)\[\d+\]}
  }
}

# Stages are counted up to twice the fixed latency. The scan pins are left
# out, since a chain is no functional path.
set max_stages 6
set scan_pins {SI SE}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] $cell
}
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[file tail $name] ni $scan_pins} {
    dict set data_pins $name [file dirname $name]
  }
}

# Registers whose functional data input the outputs of one register reach
# through logic alone, itself left out.
proc successors {register} {
  global next registers data_pins
  if {![info exists next($register)]} {
    set found {}
    set outputs [get_pins -of_objects [dict get $registers $register] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
      set name [get_full_name $pin]
      if {[dict exists $data_pins $name] && [dict get $data_pins $name] ne $register} {
        dict set found [dict get $data_pins $name] 1
      }
    }
    set next($register) [dict keys $found]
  }
  return $next($register)
}

# Registers reached after each number of stages, and the stage counts at
# which each end register is reached. A path stops at the first end
# register, and one through another start is counted from there. With
# inner, a path passes only registers that the inner dict holds.
proc walk {starts ends inner} {
  global max_stages
  set reach(0) [dict keys $starts]
  set hits {}
  for {set stage 1} {$stage <= $max_stages} {incr stage} {
    set found {}
    foreach register $reach([expr {$stage - 1}]) {
      if {$stage > 1 && ([dict exists $ends $register] || [dict exists $starts $register]
                         || ($inner ne "" && ![dict exists $inner $register]))} {
        continue
      }
      foreach successor [successors $register] {
        dict set found $successor 1
      }
    }
    set reach($stage) [dict keys $found]
    foreach register $reach($stage) {
      if {[dict exists $ends $register]} {
        dict lappend hits $register $stage
      }
    }
  }
  list [array get reach] $hits
}

set out [open $directory/latency.rpt w]
puts $out "mode $mode"
puts $out "corner $corner"
dict for {latency patterns} $latencies {
  set groups {}
  set all_starts {}
  set ends {}
  set inner {}
  foreach name [dict keys $registers] {
    if {[regexp [dict get $patterns start] $name -> group]} {
      dict lappend groups $group $name
      dict set all_starts $name 1
    }
    if {[regexp [dict get $patterns end] $name -> group]} {
      dict set ends $name $group
    }
    foreach pattern [dict get $patterns stages] {
      if {[regexp $pattern $name]} {
        dict set inner $name 1
      }
    }
  }

  dict for {start_group start_names} $groups {
    set starts {}
    foreach name $start_names {
      dict set starts $name 1
    }

    # Paths through the named stages, and paths through any register
    lassign [walk $starts $ends $inner] reach_list hits
    array unset reach
    array set reach $reach_list
    set any_hits [lindex [walk $starts $ends {}] 1]

    set end_groups [lsort -unique [dict values $ends]]
    if {$start_group ne ""} {
      set end_groups [list $start_group]
    }
    foreach group $end_groups {
      set expected [dict keys [dict filter $ends value $group]]
      set reached {}
      set lengths {}
      set other {}
      foreach register $expected {
        if {[dict exists $hits $register]} {
          lappend reached $register
          lappend lengths {*}[dict get $hits $register]
        }
        if {[dict exists $any_hits $register]} {
          lappend other {*}[dict get $any_hits $register]
        }
      }
      set lengths [lsort -integer -unique $lengths]
      set other [lsort -integer -unique $other]
      puts $out [format "latency %s u_tile_%s starts %d ends %d reached %d lengths %s any %s" \
        $latency $group [llength $start_names] [llength $expected] [llength $reached] \
        [expr {[llength $lengths] ? [join $lengths ,] : "-"}] \
        [expr {[llength $other] ? [join $other ,] : "-"}]]

      # Ends of another tile reached from this tile's starts
      if {$start_group ne ""} {
        dict for {register stages} $hits {
          if {[dict get $ends $register] ne $group} {
            puts $out [format "stray %s u_tile_%s %s %s" $latency $group $register [join $stages ,]]
          }
        }
      }

      # Registers of each stage, found back from the end, and the slack of
      # the paths between two stages
      if {[llength $lengths] != 1} {
        continue
      }
      set depth [lindex $lengths 0]
      set on($depth) $reached
      for {set stage [expr {$depth - 1}]} {$stage >= 0} {incr stage -1} {
        set on($stage) {}
        foreach register $reach($stage) {
          foreach successor [successors $register] {
            if {$successor in $on([expr {$stage + 1}])} {
              lappend on($stage) $register
              break
            }
          }
        }
      }
      puts $out [format "leading %s u_tile_%s %d" $latency $group [llength $on(0)]]

      for {set stage 1} {$stage <= $depth} {incr stage} {
        set from [lmap register $on([expr {$stage - 1}]) { dict get $registers $register }]
        set to {}
        foreach register $on($stage) {
          foreach pin [get_pins -of_objects [dict get $registers $register] -filter "direction == input"] {
            if {[dict exists $data_pins [get_full_name $pin]]} {
              lappend to $pin
            }
          }
        }
        set slacks {}
        foreach side {max min} {
          set path [lindex [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] 0]
          lappend slacks [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
        }
        puts $out [format "stage %s u_tile_%s %d from %d to %d setup %s hold %s" $latency $group \
          $stage [llength $from] [llength $on($stage)] {*}$slacks]
      }
    }
  }
}
puts $out end
close $out
