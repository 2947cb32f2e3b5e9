# =====================================================================
# route_congestion.tcl
# Global route of a saved stage, overflow by region
# =====================================================================

# Regions are given as name and box in microns: the top's spine and
# west band, so that the report answers where the routes crowd.
read_db $::env(ROUTE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose -congestion_report_file $::env(ROUTE_REPORT) \
  -guide_file $::env(ROUTE_GUIDES)

# ---------------------------------------------------------------------
# Overflow by region
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
foreach {name llx lly urx ury} $::env(ROUTE_REGIONS) {
  set count($name) 0
  set box($name) [list $llx $lly $urx $ury]
}
set total 0
if {$category != "NULL"} {
  foreach marker [$category getAllMarkers] {
    set bbox [$marker getBBox]
    set x [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    incr total
    foreach name [array names box] {
      lassign $box($name) llx lly urx ury
      if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} { incr count($name) }
    }
  }
}
puts "congestion: $total overflowing gcells in the die"
foreach name [lsort [array names count]] {
  puts "congestion: $count($name) overflowing gcells in $name ($box($name))"
}
