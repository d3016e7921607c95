# -----------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and one corner's timing view
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner    $::env(ABSTRACT_CORNER)
set directory $::env(ABSTRACT_DIR)
set top       $::env(ABSTRACT_TOP)
file mkdir $directory

# Behind a clock tree the view carries the tree's latency, and its port
# budgets count from the tree's mean arrival.
set stage $::env(ABSTRACT_STAGE)
set ::clock_tree_built [expr {$stage in {cts route eco}}]
open_stage $corner $::env(ABSTRACT_DATABASE) $::env(ABSTRACT_SDC)
if {$stage in {route eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner $directory/${top}_$corner.lib
if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $directory/$top.lef
}
