# =====================================================================
# check_placed.tcl
# Placed layout held to its constraints and supplies
# =====================================================================

# Reads the placed database, the level's constraints and the slow corner,
# and fails on an unconstrained endpoint, an illegal macro or an
# unconnected supply. The caller fails on constraints that match nothing
# from the warnings in this session's log.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $::env(CHECK_REPORT)
set report [read [open $::env(CHECK_REPORT)]]
if {[regexp {(\d+) unconstrained endpoint} $report -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints"
}
if {[regexp {(\d+) unclocked register} $report -> count] && $count > 0} {
  lappend failures "$count register clock pins without a clock"
}

# ---------------------------------------------------------------------
# Placement and macros
# ---------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] unplaced or outside the die"
  }
}

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CHECK PASS: constraints, placement and supplies"
