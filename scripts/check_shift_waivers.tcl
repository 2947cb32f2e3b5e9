# =====================================================================
# check_shift_waivers.tcl
# Shift-mode hold waivers end at scan data pins
# =====================================================================

# In shift every register runs on scan_clk, so the crossing waivers of
# the shift constraints lie inside one clock. They hold only because
# scan_en is 1 throughout a shift, when a scan flop loads SI and never
# its D pin. The check finds every pin that a waiver names and that a
# register of the waiver's source group reaches, and fails unless each
# is the D pin of a scan flop.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
# A database, or a DEF with its LEFs for a small case
if {[info exists ::env(CHECK_DEF)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

set level $::env(CHECK_LEVEL)
set scan_flop {^SDFH}
set status 0

# ---------------------------------------------------------------------
# Waivers by source and target domain
# ---------------------------------------------------------------------
# The shift constraints keep each group in <domain>_registers and the
# pins that its waivers name in <domain>_inputs.
foreach {from to} $::env(WAIVER_PAIRS) {
  foreach name [list ${from}_registers ${to}_inputs] {
    if {![info exists ::$name] || ![llength [set ::$name]]} {
      puts "FAIL shift_waivers $level: the shift constraints define no $name"
      exit 1
    }
  }

  set sources {}
  foreach cell [set ::${from}_registers] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend sources $pin
    }
  }
  set reached [dict create]
  foreach pin [get_fanout -from $sources -flat -endpoints_only] {
    dict set reached [get_full_name $pin] 1
  }

  set kinds   [dict create]
  set count   0
  set wrong   {}
  foreach pin [set ::${to}_inputs] {
    if {![dict exists $reached [get_full_name $pin]]} {
      continue
    }
    incr count
    set master [get_property [$pin instance] ref_name]
    set kind   "[regsub {x[0-9]+_ASAP7_75t_.*} $master {}]/[$pin port_name]"
    dict incr kinds $kind
    if {![regexp $scan_flop $master] || [$pin port_name] ne "D"} {
      lappend wrong "[get_full_name $pin] ($master)"
    }
  }

  puts "shift_waivers $level $from to $to: $count waived pins reached, by kind: $kinds"
  if {$count == 0} {
    puts "FAIL shift_waivers $level $from to $to: no waived pin is reached, so the group search found nothing"
    set status 1
  } elseif {[llength $wrong]} {
    puts "FAIL shift_waivers $level $from to $to: [llength $wrong] waived pins are not scan data pins, such as [lrange $wrong 0 4]"
    set status 1
  } else {
    puts "PASS shift_waivers $level $from to $to: every waived pin is a scan flop's D"
  }
}
exit $status
