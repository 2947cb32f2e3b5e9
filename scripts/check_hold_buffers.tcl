# =====================================================================
# check_hold_buffers.tcl
# Hold-buffer area by clock domain against its budget
# =====================================================================

# A hold buffer is a delay cell (HB1xp67 to HB4xp67, released only while
# hold is repaired) or any cell that the repair named hold*. Its domain
# is the clock of the registers that its output reaches.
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
read_sdc $::env(LEVEL_SDC)

set level  $::env(CHECK_LEVEL)
set limit  $::env(HOLD_LIMIT_PCT)
set block  [ord::get_db_block]
set um2    [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# ---------------------------------------------------------------------
# Standard cells and hold buffers
# ---------------------------------------------------------------------
# Fill, decap and taps are physical only, and partitions and memories
# are blocks, so none of them counts.
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^HB[1-4]xp67_} $name] || [string match hold* [$inst getName]]} {
    lappend buffers [list [$inst getName] $area]
  }
}

# ---------------------------------------------------------------------
# Domain of each buffer
# ---------------------------------------------------------------------
# The clock that most of the reached registers share; an output port
# counts as the ports' domain.
proc register_clock {pin} {
  if {[get_property $pin is_port]} { return ports }
  foreach candidate [get_pins -of_objects [get_cells [get_full_name [$pin instance]]] -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      set clocks [get_property $candidate clocks]
      if {[llength $clocks]} { return [get_name [lindex $clocks 0]] }
    }
  }
  return unclocked
}

array set domain_area  {}
array set domain_count {}
foreach entry $buffers {
  lassign $entry name area
  set counts [dict create]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach endpoint [get_fanout -from $output -flat -endpoints_only] {
    dict incr counts [register_clock $endpoint]
  }
  set domain unloaded
  set most 0
  dict for {clock count} $counts {
    if {$count > $most} {
      set domain $clock
      set most $count
    }
  }
  set domain_area($domain)  [expr {[info exists domain_area($domain)] ? $domain_area($domain) + $area : $area}]
  incr domain_count($domain)
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
set hold_area 0.0
foreach domain [lsort [array names domain_area]] {
  set hold_area [expr {$hold_area + $domain_area($domain)}]
  puts [format "hold_buffers %-9s %-10s %5d buffers %9.2f um2 %6.2f%% of %.1f um2" \
    $level $domain $domain_count($domain) $domain_area($domain) [expr {100.0 * $domain_area($domain) / $cell_area}] $cell_area]
}
if {$cell_area <= 0} {
  puts "FAIL hold_buffers $level: no standard cells in the layout"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s hold_buffers %s: %d buffers, %.2f um2 = %.2f%% of %.1f um2 standard-cell area (limit %.1f%%)" \
  $verdict $level [llength $buffers] $hold_area $share $cell_area $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
