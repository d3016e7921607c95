# -----------------------------------------------------------------------------
# port_readings.tcl
# Hold and setup readings of the top's own ports, with their clock paths
# -----------------------------------------------------------------------------

# Sourced by a timing session that has read the design, its parasitics and
# its constraints. Each functional port of the top gets its worst hold and
# setup slack, and for the worst path of each the launch and capture clock
# network delays, the pessimism removal and the capturing clock pin, read
# from the timer's own path report. A port without a path gets "-".

proc top_port_path {port side} {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $option $port -path_delay $side -format full -digits 3
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    if {[regexp {No paths found} $text]} {
      return [list - - - - -]
    }
    error "no slack in the $side path report of [get_full_name $port]"
  }
  set delays [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set launch -
  set capture -
  if {[llength $delays] >= 2} {
    set launch [lindex $delays 1]
  }
  if {[llength $delays] >= 4} {
    set capture [lindex $delays 3]
  }
  set crpr 0.000
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  set reference -
  if {$direction ne "input"} {
    # The capturing pin follows the pessimism line or, where there is none,
    # the uncertainty line: the reference pin of the output delay.
    regexp {clock (?:reconvergence pessimism|uncertainty)\s*\n\s*-?[0-9.]+\s+[\^v]\s+(\S+)} $text -> reference
  }
  list $slack $launch $capture $crpr $reference
}

# $ports: the ports to read; each line gives the port, its direction, then
# for hold and for setup the slack, launch and capture delays, pessimism
# removal and the capturing pin, in ps.
proc write_top_ports {file ports header} {
  set out [open $file w]
  foreach line $header {
    puts $out $line
  }
  puts $out [format "%-24s %3s %9s %9s %9s %8s %-s | %9s %9s %9s %8s %-s" port dir \
    hold launch capture crpr reference setup launch capture crpr reference]
  foreach port $ports {
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set hold  [top_port_path $port min]
    set setup [top_port_path $port max]
    puts $out [format "%-24s %3s %9s %9s %9s %8s %-s | %9s %9s %9s %8s %-s" \
      [get_full_name $port] $direction {*}$hold {*}$setup]
  }
  puts $out end
  close $out
}

# The top's functional ports: every input and output but the clocks, the
# asynchronous resets and the register port, whose budgets count on reg_clk
# and have thousands of ps in hand.
proc functional_top_ports {} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk rst_n reg_rst_n} || [string match reg_* $name]} {
      continue
    }
    lappend ports $port
  }
  return $ports
}
