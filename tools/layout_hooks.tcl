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
