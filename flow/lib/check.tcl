# -----------------------------------------------------------------------------
# check.tcl
# Constraint, macro and supply checks of a saved stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] save.tcl]
source [file join [file dirname [info script]] report.tcl]

# The mode's constraints are read exactly as sign-off reads them.
set directory [file dirname $::env(CHECK_REPORT)]
file mkdir $directory
open_stage SS $::env(CHECK_DATABASE) $::env(CHECK_SDC)

set problems [concat \
  [check_sdc_matches $::env(CHECK_SDC)] \
  [check_endpoints [file rootname $::env(CHECK_REPORT)].setup.rpt] \
  [check_macros] \
  [check_supplies $::env(CHECK_LEGAL)]]
write_check_report $::env(CHECK_REPORT) $problems
exit [expr {[llength $problems] > 0}]
