# -----------------------------------------------------------------------------
# design.tcl
# Reading the kit, the design and its constraints
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]

# =============================================================================
# Kit
# =============================================================================

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Corners are the kit's names (SS, TT, FF). With one corner the session has no
# named corners, as sign-off times one corner a session.
proc read_libs {corners} {
  if {[llength $corners] == 1} {
    foreach lib $::corner_files($corners) {
      read_liberty $lib
    }
  } else {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach lib $::corner_files($corner) {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  }
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
}

proc set_kit_rc {} {
  source $::rc_file

  # The kit's clock wire estimate is a thin layer at 51 ohm/um. The tree runs
  # on M5 at about 19, so it is estimated there.
  set_wire_rc -clock -layer M5

  # A level may estimate its signal wires on the layers that its routed
  # wires take (signal_rc_layers in its setup), in place of the kit's mean.
  if {[info exists ::signal_rc_layers]} {
    set_wire_rc -signal -layers $::signal_rc_layers
  }
}

# =============================================================================
# Design
# =============================================================================

proc read_netlist {corners netlist top} {
  read_lefs
  read_libs $corners
  read_verilog $netlist
  link_design $top
}

# The constraints are read from the project root, where they source the
# sign-off helper by an absolute path.
proc read_constraints {sdc_files} {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
}

# Inputs that sign-off's modes hold by case analysis are left free in the
# flow, with an input delay against clk, so that repair sees both values: the
# scan enable then gets its buffer tree, and shift paths their hold repair.
# The delay counts from the mean clock arrival, as every port budget does.
# From the clk pin, the top's repair saw up to 254 ps of hold missing at the
# flops' scan enables and gave them about 450 delay cells.
proc free_case_inputs {inputs} {
  set outside [at_mean_arrival clk]
  foreach {port delay} $inputs {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}$outside -max $delay [get_ports $port]
    set_input_delay {*}$outside -min 0 [get_ports $port]
  }
}

# A later stage starts from the database of the one before.
proc open_stage {corners database sdc_files {free_inputs {}}} {
  read_libs $corners
  read_db $database
  read_constraints $sdc_files
  free_case_inputs $free_inputs
  set_kit_rc
}

# Tool-specific settings, when the build names a file of them.
proc source_hooks {stage} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
    set ::flow_stage $stage
    source $::env(LAYOUT_HOOKS)
  }
}

# =============================================================================
# Queries
# =============================================================================

# Instances of a master whose names match a pattern, in name order.
proc find_instances {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Port names that match any of the patterns, in natural bit order.
proc find_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}
