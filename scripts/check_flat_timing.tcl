# =====================================================================
# check_flat_timing.tcl
# Setup and hold across the hierarchy, one corner
# =====================================================================

# The top's netlist with every partition instance's own netlist and
# parasitics, timed with the top's constraints of one mode. A missing
# netlist stops the check; missing parasitics leave wires unloaded,
# so the figures are printed and the check fails.
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label  "alee_sge $mode $corner"

set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL flat_timing $label: $::env($name) missing"
    exit 1
  }
}
foreach name {FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
  if {![file exists $::env($name)]} { lappend missing $::env($name) }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design alee_sge

set partitions [get_cells -filter "ref_name == sge_engine" *]
if {[llength $partitions] != 8} {
  puts "FAIL flat_timing $label: [llength $partitions] partition instances, 8 planned"
  exit 1
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
if {![llength $missing]} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
  }
}

# Port budgets count from the mean arrival of the built trees, which the
# constraints find only with the tree marked as built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Port budgets of the top's own sign-off. In the flat netlist the mean
# arrival would take in the partitions' registers too, so the budgets are
# taken again from the top's stage, where each names its reference
# register.
if {[info exists ::env(FLAT_PORT_SDC)]} {
  set port_lines 0
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set file [open $::env(FLAT_PORT_SDC)]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line]} {
      eval $line
      incr port_lines
    }
  }
  close $file
  if {$port_lines == 0} {
    puts "FAIL flat_timing $label: no port delay in $::env(FLAT_PORT_SDC)"
    exit 1
  }
  puts "flat_timing $label: $port_lines port delays from $::env(FLAT_PORT_SDC)"
}

# ---------------------------------------------------------------------
# Worst and total negative slack by capturing clock
# ---------------------------------------------------------------------
proc slack_summary {pins property} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} { continue }
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  return [list $worst $total $count]
}

set failed 0
set groups {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lappend groups $clock [all_registers -clock $clock -data_pins]
}
lappend groups ports [all_outputs]
foreach {group pins} $groups {
  lassign [slack_summary $pins slack_max] setup_worst setup_total endpoints
  lassign [slack_summary $pins slack_min] hold_worst hold_total
  if {$endpoints == 0} { continue }
  if {$setup_worst < 0 || $hold_worst < 0} { set failed 1 }
  puts [format "flat_timing %s %-9s setup WNS %9.1f ps TNS %12.1f ps  hold WNS %9.1f ps TNS %12.1f ps  (%d endpoints)" \
    $label $group $setup_worst $setup_total $hold_worst $hold_total $endpoints]
}

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (limit 0)" \
  $setup_wns [total_negative_slack -max] $hold_wns [total_negative_slack -min]]
if {[llength $missing]} {
  puts "FAIL flat_timing $label: $figures, without parasitics: [join $missing {, }] missing"
  exit 1
}
if {$failed || $setup_wns < 0 || $hold_wns < 0} {
  report_checks -path_delay min_max -group_path_count 2 -format full_clock_expanded
  puts "FAIL flat_timing $label: $figures"
  exit 1
}
puts "PASS flat_timing $label: $figures"
