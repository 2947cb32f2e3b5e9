# =====================================================================
# report_timing.tcl
# Setup slack per clock at the slow corner
# =====================================================================

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Worst and total negative slack by capturing clock
# ---------------------------------------------------------------------
proc slack_summary {label pins} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack == "INF" || $slack == ""} { continue }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst == 1e30} { set worst "none" } else { set worst [format %.1f $worst] }
  puts [format "%-7s %-10s WNS %8s ps  TNS %12.1f ps  failing %6d of %6d" clock $label $worst $total $failing [llength $pins]]
}

foreach clock [all_clocks] {
  slack_summary [get_name $clock] [all_registers -clock $clock -data_pins]
}
set outputs [all_outputs]
slack_summary ports $outputs
puts "design WNS [format %.1f [worst_slack -max]] ps TNS [format %.1f [total_negative_slack -max]] ps"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
