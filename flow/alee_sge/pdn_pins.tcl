# =====================================================================
# pdn_pins.tcl
# West band M6 pairs and supply pins on M7
# =====================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------
# West band M6
# ---------------------------------------------------------------------
# Three more M6 pairs in each 10.8 um core pitch carry the memories'
# current sideways to the M7 pairs at 4.08 and 25.68 um, which bracket
# the two register file columns. They end there, so the partitions and
# the spine keep the core's M6 alone.
#
# The pairs are drawn after the grid because a second grid over the
# existing wires put thin vias beside the core's own at every M6 and M7
# crossing of the die, which broke the cut spacing. Each crossing here
# takes a copy of a via that the grid put on the same M5 or M7 strap.
set m6         [$tech findLayer M6]
set band_east  [ord::microns_to_dbu 27.0]
set band_pitch [ord::microns_to_dbu 2.7]
set core_pitch [ord::microns_to_dbu 10.8]
set core_top   [[$block getCoreArea] yMax]

# M6 shapes of both nets, which the pairs keep clear of
set taken {}
foreach name {VSS VDD} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] == "M6"} {
        lappend taken [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set clearance [ord::microns_to_dbu 0.2]

foreach name {VSS VDD} {
  set net [$block findNet $name]

  # Core M6 straps, vertical straps and full-height vias onto M6
  set horizontals {}
  set verticals   {}
  set vias        {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via == "NULL"} { continue }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {$layers ni {{M5 M6} {M6 M7}}} { continue }
        lassign [$wire getViaXY] x y
        dict set vias $x [list $via $y [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {[$wire yMax] - [$wire yMin]}]]
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {$layer == "M6"} {
        lappend horizontals $box
      } elseif {$layer in {M5 M7}} {
        lappend verticals $box
      }
    }
  }

  # The pairs follow the lowest core strap of the net
  set first [lindex [lsort -integer -index 1 $horizontals] 0]
  lassign $first band_west first_y
  set width [expr {[lindex $first 3] - $first_y}]

  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  for {set y [expr {$first_y + $band_pitch}]} {$y + $width <= $core_top} {incr y $band_pitch} {
    if {($y - $first_y) % $core_pitch == 0} { continue }

    # Clear of the straps that the grid added for the rows north of the
    # top memories
    set clear 1
    foreach box $taken {
      lassign $box x_min y_min x_max y_max
      if {$x_min < $band_east && $x_max > $band_west &&
          $y_min < $y + $width + $clearance && $y_max > $y - $clearance} {
        set clear 0
        break
      }
    }
    if {!$clear} { continue }

    odb::dbSBox_create $swire $m6 $band_west $y $band_east [expr {$y + $width}] STRIPE
    incr straps

    # Vias where an M5 or M7 strap crosses the whole pair
    set centre [expr {$y + $width / 2}]
    dict for {x entry} $vias {
      lassign $entry via via_y via_centre via_height
      if {$x < $band_west || $x > $band_east || $via_height != $width} { continue }
      foreach box $verticals {
        lassign $box x_min y_min x_max y_max
        if {$x_min <= $x && $x <= $x_max && $y_min <= $y && $y + $width <= $y_max} {
          odb::dbSBox_create $swire $via $x [expr {$via_y + $centre - $via_centre}] STRIPE
          break
        }
      }
    }
  }
  puts "pdn_pins: $name $straps M6 straps in the west band"
}

# ---------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------
# The chip grid reaches the block's M7 straps from above at every
# crossing with its own straps, so each M7 strap carries a pin segment
# at a regular pitch over the whole die, not only at the die's edges.
# These pins are the sources of the static drop analysis.
set layer  [$tech findLayer M7]
set pitch  [ord::microns_to_dbu 21.6]
set length [ord::microns_to_dbu 1.08]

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
