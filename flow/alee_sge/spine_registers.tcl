# =====================================================================
# spine_registers.tcl
# Spine registers fixed before global placement
# =====================================================================

# The pass-through registers stand on the spine axis under their pins,
# and the fabric reset synchronizers at the east end of the spine, by the
# reset pins, for their recovery bound. The broadcast and merge registers are left to the placer: fixed
# in the spine rows next to the partitions, they left no room for their
# muxes and the repair buffers, and the spine overflowed five times more.
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Spine geometry from the placed partitions
# ---------------------------------------------------------------------
set far 1000000000
set spine_bottom $far
set spine_top    -$far
set spine_west   $far
set spine_east   -$far
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sge_engine"} { continue }
  set box [$inst getBBox]
  set spine_west [expr {min($spine_west, [$box xMin])}]
  set spine_east [expr {max($spine_east, [$box xMax])}]
  if {[$inst getOrient] == "MX"} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  }
}

# ---------------------------------------------------------------------
# Free sites of the spine rows
# ---------------------------------------------------------------------
# Each row is a string of site flags over the spine, 1 where no row
# segment runs or a cell already stands. Rows are cut into segments at
# the macros, so every segment frees its own sites.
set first_row [lindex [$block getRows] 0]
set ::site_width [[$first_row getSite] getWidth]
set grid_x [lindex [$first_row getOrigin] 0]
set ::site_base [expr {$grid_x + (($spine_west - $grid_x + $::site_width - 1) / $::site_width) * $::site_width}]
set site_count [expr {($spine_east - $::site_base) / $::site_width}]

proc set_sites {y x width flag} {
  set first [expr {max(0, ($x - $::site_base) / $::site_width)}]
  set last  [expr {min([string length $::row_sites($y)], ($x + $width - $::site_base + $::site_width - 1) / $::site_width) - 1}]
  if {$last < $first} { return }
  set ::row_sites($y) [string replace $::row_sites($y) $first $last [string repeat $flag [expr {$last - $first + 1}]]]
}

set ::spine_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < $spine_bottom || $y + [[$row getSite] getHeight] > $spine_top} { continue }
  if {![info exists ::row_sites($y)]} {
    set ::row_sites($y) [string repeat 1 $site_count]
    lappend ::spine_rows $row
  }
  set_sites $y $x [expr {[$row getSiteCount] * $::site_width}] 0
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![info exists ::row_sites($y)] || [$box xMax] < $::site_base || [$box xMin] > $spine_east} { continue }
  set_sites $y [$box xMin] [$box dx] 1
}

# Cells go into the rows nearest to target_y first, west to east within
# x_from and x_to, and are fixed there. Each register leaves a gap of its
# own width for the buffers that repair puts beside it.
proc pack {insts target_y x_from x_to {warn 1}} {
  set ordered {}
  foreach row $::spine_rows {
    set y [lindex [$row getOrigin] 1]
    lappend ordered [list [expr {abs($y + [[$row getSite] getHeight] / 2 - $target_y)}] $row]
  }
  set left [llength $insts]
  foreach entry [lsort -real -index 0 $ordered] {
    set row [lindex $entry 1]
    set y [lindex [$row getOrigin] 1]
    set first [expr {max(0, ($x_from - $::site_base + $::site_width - 1) / $::site_width)}]
    set last  [expr {($x_to - $::site_base) / $::site_width - 1}]
    while {[llength $insts]} {
      set inst [lindex $insts 0]
      set sites [expr {([[$inst getMaster] getWidth] + $::site_width - 1) / $::site_width}]
      set slot [string first [string repeat 0 $sites] $::row_sites($y) $first]
      if {$slot < 0 || $slot + $sites - 1 > $last} { break }
      set x [expr {$::site_base + $slot * $::site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set_sites $y $x [[$inst getMaster] getWidth] 1
      set first [expr {$slot + 2 * $sites}]
      set insts [lrange $insts 1 end]
    }
    if {![llength $insts]} { break }
  }
  if {[llength $insts] && $warn} {
    utl::warn FLW 3 "[llength $insts] of $left registers found no site in the spine"
  }
  return [expr {$left - [llength $insts]}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------
# Pass-through registers
# ---------------------------------------------------------------------
# Both stages of a bit stand together on the spine axis, under the
# south pin of that bit, so the bus crosses the partitions straight.
set spine_axis [expr {($spine_top + $spine_bottom) / 2}]
set window [ord::microns_to_dbu 4]

array unset ::pass_pair
foreach inst [$block getInsts] {
  if {[regexp {^u_passthrough\.(data|ctrl)_stage\\?\[(\d+)\\?\]} [$inst getName] -> bus bit]
      || [regexp {^u_passthrough\.pt_out_(data|ctrl)\\?\[(\d+)\\?\]} [$inst getName] -> bus bit]} {
    if {[is_register $inst]} { lappend ::pass_pair($bus,$bit) $inst }
  }
}

set placed 0
foreach key [lsort -dictionary [array names ::pass_pair]] {
  lassign [split $key ,] bus bit
  set pin [lindex [[$block findBTerm "pt_in_${bus}\[$bit\]"] getBPins] 0]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set pair $::pass_pair($key)
  set done [pack $pair $spine_axis [expr {$pin_x - $window}] [expr {$pin_x + $window}] 0]
  incr done [pack [lrange $pair $done end] $spine_axis [expr {$pin_x - 5 * $window}] [expr {$pin_x + 5 * $window}]]
  incr placed $done
}
puts "spine_registers: $placed pass-through registers"

# ---------------------------------------------------------------------
# Reset synchronizers
# ---------------------------------------------------------------------
set reset_y 0
set reset_pins 0
foreach name {eng_rst_n mesh_rst_n ring_rst_n} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set reset_y [expr {$reset_y + ([$box yMin] + [$box yMax]) / 2}]
    incr reset_pins
  }
}
set reset_y [expr {$reset_pins ? $reset_y / $reset_pins : ($spine_top + $spine_bottom) / 2}]

# The other synchronizers drive port logic in the west band within a
# mesh_clk period and are left to the placer.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[string match "u_clocks_resets.*_fab_rst_sync.*" [$inst getName]] && [is_register $inst]} {
    lappend synchronizers $inst
  }
}
set placed [pack [lsort $synchronizers] $reset_y [expr {$spine_east - [ord::microns_to_dbu 12]}] $spine_east]
puts "spine_registers: $placed fabric reset synchronizer registers"
