# =====================================================================
# pdn_pins.tcl
# Supply pins along the M7 straps
# =====================================================================

# The chip grid reaches the block's M7 straps from above at every
# crossing with its own straps, so each M7 strap carries a pin segment
# at a regular pitch over the whole die, not only at the die's edges.
# These pins are the sources of the static drop analysis.
set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set layer     [$tech findLayer M7]
set pitch     [ord::microns_to_dbu 21.6]
set length    [ord::microns_to_dbu 1.08]

foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $layer} { continue }
      set x_min [$wire xMin]
      set x_max [$wire xMax]
      set y_min [$wire yMin]
      set y_max [$wire yMax]
      if {$y_max - $y_min < $pitch} { continue }
      for {set y [expr {$y_min + $pitch / 2}]} {$y + $length <= $y_max} {incr y $pitch} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_min $y $x_max [expr {$y + $length}]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "pdn_pins: $name $pins pin segments on M7"
}
