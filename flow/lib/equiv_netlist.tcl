# -----------------------------------------------------------------------------
# equiv_netlist.tcl
# Netlist copy without the ports only the layout drives
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] save.tcl]

read_libs SS
read_db $::env(EQUIV_DATABASE)

# Scan outputs are driven only after the stitch, so they are compared in no
# mode and leave both designs.
set block [ord::get_db_block]
foreach name [find_ports $::env(EQUIV_REMOVE_PORTS)] {
  set bterm [$block findBTerm $name]
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells [physical_masters] $::env(EQUIV_NETLIST)
