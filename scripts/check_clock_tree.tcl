# =====================================================================
# check_clock_tree.tcl
# Clock insertion and skew of the built tree against the plan
# =====================================================================

# Sinks are the register and latch clock pins, the memories' clock pins
# and, at the top, the partitions' registers: the arrival at a partition
# pin plus the partition's own insertion, read from its result.
# Insertion is the latest late arrival, with the derates of the
# constraints. Skew is the spread of the arrivals, each taken midway
# between its early and late arrival. The derates belong to timing, which
# gives back their share on the path that two sinks have in common; with
# the latest late less the earliest early, the 5% on both edges of the
# shared trunk alone came to about 90 ps at the top (layout L13).
set level   $::env(CHECK_LEVEL)
set corner  $::env(TREE_CORNER)
set verdict [expr {$::env(TREE_VERDICT) ? "check" : "report"}]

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
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TREE_SPEF)] && [file exists $::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Partition insertion by clock, from the partition's own run
array set partition_early {}
array set partition_late  {}
if {[info exists ::env(PARTITION_TREE)] && $::env(PARTITION_TREE) ne ""} {
  if {![file exists $::env(PARTITION_TREE)]} {
    puts "FAIL clock_tree $level: partition result $::env(PARTITION_TREE) missing"
    exit 1
  }
  set file [open $::env(PARTITION_TREE)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      lassign $line clock early late
      set partition_early($clock) $early
      set partition_late($clock)  $late
    }
  }
  close $file
}

# ---------------------------------------------------------------------
# Arrival at each sink
# ---------------------------------------------------------------------
# A falling-edge register, or a latch that closes on the falling edge,
# counts from that edge at half the period.
proc sink_arrival {pin clock} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge rise
  set offset 0.0
  if {[regexp {^(DFFL|SDFL|DHL)} $cell]} {
    set edge fall
    set offset [expr {[get_property [get_clocks $clock] period] / 2.0}]
  }
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} { return {} }
  return [list [expr {$early - $offset}] [expr {$late - $offset}]]
}

# Earliest and latest arrival, and the spread of the midway arrivals
proc track_sink {name early late} {
  set mid [expr {($early + $late) / 2.0}]
  if {$early < $::earliest} { set ::earliest $early; set ::first $name }
  if {$late > $::latest}    { set ::latest $late;    set ::last  $name }
  if {$mid < $::mid_early}  { set ::mid_early $mid;  set ::mid_first $name }
  if {$mid > $::mid_late}   { set ::mid_late $mid;   set ::mid_last  $name }
}

set block  [ord::get_db_block]
set failed 0
set result {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set ::earliest    1e30
  set ::latest      -1e30
  set ::first       ""
  set ::last        ""
  set ::mid_early   1e30
  set ::mid_late    -1e30
  set ::mid_first   ""
  set ::mid_last    ""
  set sinks    0
  set missing  0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { continue }
    set arrival [sink_arrival $pin $clock]
    if {![llength $arrival]} { incr missing; continue }
    lassign $arrival early late
    incr sinks
    track_sink [get_full_name $pin] $early $late
  }

  # Memories and partitions, whose clock pins carry this clock. The views
  # let a partition's clock pin carry the other partition clock too.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set pins [get_pins -quiet "[$inst getName]/*" -filter "direction == input"]
    foreach pin $pins {
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} { continue }
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {$early eq "" || $early eq "INF"} { incr missing; continue }
      if {[$master getName] eq "sge_engine"} {
        # A partition clock pin takes the clock of its own name, whatever
        # else the view lets through it
        set name [get_property $pin name]
        if {$name ne $clock} { continue }
        if {![info exists partition_early($name)]} {
          puts "FAIL clock_tree $level: no partition insertion for pin $name"
          exit 1
        }
        set early [expr {$early + $partition_early($name)}]
        set late  [expr {$late + $partition_late($name)}]
      }
      incr sinks
      track_sink [get_full_name $pin] $early $late
    }
  }

  if {$sinks == 0} {
    puts "FAIL clock_tree $level $clock: no sink with a propagated arrival"
    set failed 1
    continue
  }
  set latest   $::latest
  set earliest $::earliest
  set skew [expr {$::mid_late - $::mid_early}]
  lappend result [list $clock $earliest $latest]
  puts [format "clock_tree %s %s %s: %d sinks (%d without arrival), earliest %.1f ps at %s, latest %.1f ps at %s" \
    $level $corner $clock $sinks $missing $earliest $::first $latest $::last]
  puts [format "clock_tree %s %s %s: midway arrivals from %.1f ps at %s to %.1f ps at %s" \
    $level $corner $clock $::mid_early $::mid_first $::mid_late $::mid_last]
  if {$verdict eq "report"} {
    puts [format "REPORT clock_tree %s %s %s: insertion %.1f ps, skew %.1f ps (%s)" \
      $level $corner $clock $latest $skew $parasitics]
    continue
  }
  set ok [expr {$latest <= $::env(INSERTION_LIMIT_PS) && $skew <= $::env(SKEW_LIMIT_PS) && $missing == 0}]
  if {!$ok} { set failed 1 }
  puts [format "%s clock_tree %s %s %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d sinks without arrival (%s)" \
    [expr {$ok ? "PASS" : "FAIL"}] $level $corner $clock $latest $::env(INSERTION_LIMIT_PS) $skew $::env(SKEW_LIMIT_PS) $missing $parasitics]
}

# ---------------------------------------------------------------------
# Memory clock lead
# ---------------------------------------------------------------------
# The plan clocks each memory about 40 ps ahead of the registers that
# drive its inputs. The lead is reported, midway arrivals against the
# mean of those registers, and has no limit in the specification.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "sge_engine"} { continue }
  foreach pin [get_pins -quiet "[$inst getName]/*" -filter "direction == input"] {
    set pin_clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {[llength $pin_clocks] != 1} { continue }
    set clock_arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set data_pins [get_pins -quiet "[$inst getName]/*" -filter "direction == input"]
    set total 0.0
    set sources 0
    foreach source [get_fanin -to $data_pins -flat -startpoints_only] {
      if {![get_property $source is_register_clock]} { continue }
      set source_clocks [lmap found [get_property $source clocks] {get_name $found}]
      if {$source_clocks ne $pin_clocks} { continue }
      set arrival [sink_arrival $source $pin_clocks]
      if {![llength $arrival]} { continue }
      set total [expr {$total + [lindex $arrival 0] + [lindex $arrival 1]}]
      incr sources
    }
    if {$sources == 0} { continue }
    set lead [expr {$total / (2.0 * $sources) - $clock_arrival}]
    puts [format "REPORT clock_lead %s %s %s: clock %.1f ps, %d source registers, lead %.1f ps" \
      $level $corner [get_full_name $pin] $clock_arrival $sources $lead]
  }
}

# Result for the level above
if {[info exists ::env(TREE_RESULT)]} {
  set file [open $::env(TREE_RESULT) w]
  foreach entry $result {
    puts $file $entry
  }
  close $file
}
exit $failed
