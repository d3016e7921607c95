# -----------------------------------------------------------------------------
# layout_hooks.tcl
# Layout settings of this tool alone, by flow step
# -----------------------------------------------------------------------------

# The flow sets ::flow_stage before sourcing this file.

# =============================================================================
# Clock tree
# =============================================================================

# The tree builder spends skew on timing unless a bound is given. 30 ps keeps
# the tile's own skew well inside the 100 ps allowed over all eight tiles.
if {$::flow_stage eq "cts"} {
  set ::layout_cts_options {-max_skew 30}
}

# The top's registers are clocked about 560 ps after the port, so the 10% of
# early and late derates cost the scalar unit's FMA some 60 ps behind the
# tree. The repair there works at high effort and closes every end it can
# reach. A slew aim of 45 ps at the registers takes about 20 ps off the top's
# tree and stays under sign-off's 60 ps at TT.
# At route the same effort added 4,800 buffers for a few ps, which took the
# top past its cell ceiling, so it stays at the clock tree step.
if {$::flow_stage eq "cts" && $::top eq "cgt_cluster"} {
  set_effort high
  set_opt_config -close_reachable 1
  set ::layout_cts_options {-max_skew 30 -max_slew 45}
}

# =============================================================================
# Routing
# =============================================================================

# The top's repair of slew would also buffer 4,700 nets over the tiles
# against their neighbours' switching, 3,600 buffers that no limit of the
# specification asks for. That cure is turned off, and the database keeps the
# setting.
if {$::flow_stage eq "route" && $::top eq "cgt_cluster"} {
  set_signoff_parts -noise_cures 0
}

# =============================================================================
# Clock trunk
# =============================================================================

# The cluster's trunk and tile tree keep to the two top layers of the level,
# where their wide wires are fastest. The setting is given again at each later
# step, because each step is a fresh session.
if {$::flow_stage in {clock_trunk route eco final} && [llength [info procs clock_trunk_nets]]} {
  set_net_routing -layers $::trunk_layers [clock_trunk_nets]
}

# =============================================================================
# Hold cells beyond their margin
# =============================================================================

# After the top's eco stage and the tile's route stage take out the hold
# cells that have slack beyond their margin, the repair that follows pads
# only the ends that then miss the margin. By default it also pads ends
# that meet it narrowly, and put back 392 of 745 cells taken out, for 7
# ends that missed.
if {($::flow_stage eq "eco" && $::top eq "cgt_cluster")
    || ($::flow_stage eq "route" && $::top eq "cgt_tile")} {
  set ::removal_hold_options {-hold_missed_only}
}
