# =====================================================================
# check_vt_share.tcl
# Share of SLVT cells against its limit
# =====================================================================

# Counts the level's own logic cells: fill, decap and taps are physical
# only, and partitions and memories are blocks. When every level keeps
# within the limit, so does the whole block.
# A database, or a DEF with its LEFs for a small case
if {[info exists ::env(CHECK_DEF)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
}

set level $::env(CHECK_LEVEL)
set limit $::env(SLVT_LIMIT_PCT)

array set count {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    puts "FAIL slvt_share $level: cell $name of no known threshold voltage"
    exit 1
  }
  incr count($vt)
  incr cells
}

if {$cells == 0} {
  puts "FAIL slvt_share $level: no standard cells in the layout"
  exit 1
}
puts [format "slvt_share %s: LVT %d, RVT %d, SLVT %d of %d cells" $level $count(L) $count(R) $count(SL) $cells]
set share [expr {100.0 * $count(SL) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %s: %.1f%% of cells are SLVT (limit %.1f%%)" $verdict $level $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
