# -----------------------------------------------------------------------------
# swap.tcl
# Replace every flop by its scan twin
# -----------------------------------------------------------------------------

# ASAP7 pairs DFFHQNx<n> with SDFHx<n>, both with QN alone, so the swap keeps
# the flop's polarity. The scan data input stays open until the stitch.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    return SDFLx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_swap {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]
          && ![$master isBlock]} {
        lappend refused "[$inst getName] ([$master getName])"
      }
      continue
    }
    set twin [$db findMaster $twin_name]

    # Keep the flop's name, so that constraints and the equivalence check
    # still find it.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}__old"
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  if {[llength $refused]} {
    error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
  }
  puts "scan swap: $swapped flops"
  return $swapped
}
