# -----------------------------------------------------------------------------
# flat_port_margins.tcl
# Flat required times of tile outputs, outside paths only
# -----------------------------------------------------------------------------

# Flat timing takes a tile output's required time at its driver inside the
# tile, over every path from that driver. Where the driver also feeds the
# tile's own logic, that path can set the figure. Here only paths through
# the tile pin count, so the figure is the one the top's budget governs.
unset -nocomplain ::env(BLOCK_VIEWS)
source flow/lib/design.tcl

set_thread_count $::env(THREADS)

set corner    $::env(FLAT_CORNER)
set directory $::env(FLAT_DIR)
file mkdir $directory

# =============================================================================
# Design
# =============================================================================

read_lefs
foreach lib $corner_files($corner) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design -hier cgt_cluster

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
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/cgt_cluster.func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# SRAMs inside the tiles have a typical view only
foreach master $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# =============================================================================
# Outputs
# =============================================================================

# Leaf pins of the tile that drive a tile pin's flat net, none where the net
# has no load outside the tile
proc inside_drivers {tile port} {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  set drivers {}
  set outside [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set inst [string map {\\ {}} [[$iterm getInst] getName]]
    if {![string match $tile/* $inst]} {
      incr outside
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers "$inst/[[$iterm getMTerm] getName]"
    }
  }
  expr {$outside ? $drivers : {}}
}

# Required time at the driver on the worst path through the tile pin, for
# each edge: its arrival there plus the path's slack for setup, less it for
# hold. The net from the driver to the pin is a wire, so the edge is the
# same at both.
proc required_through {port driver side} {
  set values {}
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_through $port -path_delay $side \
      -group_path_count 1] 0]
    set arrival [get_property [get_pins $driver] arrival_${side}_$edge]
    if {$path eq "" || ![string is double -strict $arrival] || abs($arrival) >= 1e6} {
      continue
    }
    set slack [get_property $path slack]
    lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  if {![llength $values]} {
    return -
  }
  set worst [expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  format %.3f $worst
}

set out [open $directory/outputs_$corner.rpt w]
regexp {\.([a-z]+)\.sdc$} $sdc -> sdc_mode
puts $out "mode $sdc_mode"
puts $out "corner $corner"
foreach tile $tiles {
  foreach port [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
    set drivers [inside_drivers $tile $port]
    if {[llength $drivers] != 1} {
      puts $out [format "output %s %s - -" $tile [get_property $port name]]
      continue
    }
    puts $out [format "output %s %s %s %s" $tile [get_property $port name] \
      [required_through $port $drivers max] [required_through $port $drivers min]]
  }
}
puts $out end
close $out
