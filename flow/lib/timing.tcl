# -----------------------------------------------------------------------------
# timing.tcl
# Timing of a saved stage at every corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] save.tcl]
source [file join [file dirname [info script]] report.tcl]

set corners   $::env(REPORT_CORNERS)
set directory $::env(REPORT_DIR)
file mkdir $directory

# The constraints are read as sign-off reads them, case analysis included.
open_stage $corners $::env(REPORT_DATABASE) $::env(REPORT_SDC)
if {[info exists ::env(REPORT_ROUTED)] && $::env(REPORT_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Each corner
# =============================================================================

set out [open $directory/corners.rpt w]
puts $out [format "%-6s %10s %10s %10s %10s" corner wns_ps tns_ps hold_ps endpoints]
foreach corner $corners {
  set scene [string tolower $corner]
  set wns  [worst_slack -max -scene $scene]
  set tns  [total_negative_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  set failing [llength [find_timing_paths -path_delay max -scenes $scene \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts $out [format "%-6s %10.1f %10.1f %10.1f %10d" $corner $wns $tns $hold $failing]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 \
    -fields {slew capacitance fanout} > $directory/setup_[string tolower $corner].rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 \
    > $directory/hold_[string tolower $corner].rpt
}
close $out

set in [open $directory/corners.rpt]
puts [read $in]
close $in

set slow [lindex $corners 0]
set fast [lindex $corners end]
set figures [dict merge [design_figures] [dict create \
  wns_ns  [format %.3f [expr {min(0.0, [worst_slack -max -scene [string tolower $slow]]) / 1000.0}]] \
  tns_ns  [format %.3f [expr {[total_negative_slack -max -scene [string tolower $slow]] / 1000.0}]] \
  hold_ns [format %.3f [expr {[worst_slack -min -scene [string tolower $fast]] / 1000.0}]]]]
write_figures $directory $::env(REPORT_STAGE) $figures
