# -----------------------------------------------------------------------------
# irdrop.tcl
# Static drop estimate of a routed stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] save.tcl]

set directory $::env(IR_DIR)
file mkdir $directory

# Typical corner, as sign-off judges power and drop.
set ::clock_tree_built 1
open_stage TT $::env(IR_DATABASE) $::env(IR_SDC)
estimate_parasitics -global_routing

# Switching is estimated from an input activity until a workload gives it.
set_power_activity -input -activity $::env(IR_ACTIVITY)

# The SRAMs draw their planned power on top of their Liberty's.
foreach {master milliwatts} $::env(IR_MACRO_MW) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
  }
}

report_power > $directory/power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $directory/$net.voltage.rpt -error_file $directory/$net.errors.rpt
}
