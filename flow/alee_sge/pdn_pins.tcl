# =====================================================================
# pdn_pins.tcl
# Band and spine M6 pairs, supply pins on M7
# =====================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------
# Extra M6 pairs
# ---------------------------------------------------------------------
# The pairs are drawn after the grid because a second grid over the
# existing wires put thin vias beside the core's own at every M6 and M7
# crossing of the die, which broke the cut spacing. Each crossing here
# takes a copy of a via that the grid put on the same M5 or M7 strap.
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

# Pairs of one net at the given pitch between the core M6 straps, over
# the x range and within the y range, each with vias to the M5 and M7
# straps that cross it whole, clear of the shapes taken
proc add_m6_pairs {name x_west x_east y_south y_north pitch taken} {
  set block      [ord::get_db_block]
  set m6         [[ord::get_db_tech] findLayer M6]
  set core_pitch [ord::microns_to_dbu 10.8]
  set clearance  [ord::microns_to_dbu 0.2]
  set net        [$block findNet $name]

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
  set first_y [lindex $first 1]
  set width [expr {[lindex $first 3] - $first_y}]
  set x_west [expr {max($x_west, [lindex $first 0])}]

  set swire [odb::dbSWire_create $net ROUTED]
  set straps 0
  set y [expr {$first_y + (($y_south - $first_y) / $pitch + 1) * $pitch}]
  for {} {$y + $width <= $y_north} {incr y $pitch} {
    if {($y - $first_y) % $core_pitch == 0} { continue }

    set clear 1
    foreach box $taken {
      lassign $box x_min y_min x_max y_max
      if {$x_min < $x_east && $x_max > $x_west &&
          $y_min < $y + $width + $clearance && $y_max > $y - $clearance} {
        set clear 0
        break
      }
    }
    if {!$clear} { continue }

    odb::dbSBox_create $swire $m6 $x_west $y $x_east [expr {$y + $width}] STRIPE
    incr straps

    # Vias where an M5 or M7 strap crosses the whole pair
    set centre [expr {$y + $width / 2}]
    dict for {x entry} $vias {
      lassign $entry via via_y via_centre via_height
      if {$x < $x_west || $x > $x_east || $via_height != $width} { continue }
      foreach box $verticals {
        lassign $box x_min y_min x_max y_max
        if {$x_min <= $x && $x <= $x_max && $y_min <= $y && $y + $width <= $y_max} {
          odb::dbSBox_create $swire $via $x [expr {$via_y + $centre - $via_centre}] STRIPE
          break
        }
      }
    }
  }
  return $straps
}

# West band: three more pairs in each 10.8 um core pitch carry the
# memories' current sideways to the M7 straps that bracket the two
# register file columns, and end east of them
set core      [$block getCoreArea]
set band_east [ord::microns_to_dbu 27.0]
foreach name {VSS VDD} {
  set straps [add_m6_pairs $name [$core xMin] $band_east \
    [$core yMin] [$core yMax] [ord::microns_to_dbu 2.7] $taken]
  puts "pdn_pins: $name $straps M6 straps in the west band"
}

# Edge strips: the core pitch puts the spine's northernmost M6 straps in
# the north row's halo, where no M5 strap reaches them, so the strip
# along that edge was fed from the south only and dropped twice as much
# as the spine's south edge (layout L17). The core's north edge lies
# 10.3 um beyond the last VDD M6 strap in the same way. Each strip of
# 6.48 um, just over half the core pitch, along those edges therefore
# takes the pair halfway between core straps where it falls inside.
set south_top    0
set north_bottom [$core yMax]
set spine_west   [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sge_engine"} { continue }
  set box [$inst getBBox]
  set spine_west [expr {min($spine_west, [$box xMin])}]
  if {[$box yMin] < [$core yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set halo  [ord::microns_to_dbu 2.16]
set strip [ord::microns_to_dbu 6.48]
set half  [ord::microns_to_dbu 5.4]
set spine_south [expr {$south_top + $halo}]
set spine_north [expr {$north_bottom - $halo}]

# The spine's two edges, and the core's north edge east of the band's
# own pairs
set strips [list \
  $spine_west [$core xMax] $spine_south [expr {$spine_south + $strip}] \
  $spine_west [$core xMax] [expr {$spine_north - $strip}] $spine_north \
  $band_east [$core xMax] [expr {[$core yMax] - $strip}] [$core yMax]]
foreach name {VSS VDD} {
  set straps 0
  foreach {x_west x_east y_south y_north} $strips {
    incr straps [add_m6_pairs $name $x_west $x_east $y_south $y_north $half $taken]
  }
  puts "pdn_pins: $name $straps M6 straps along the spine's and the core's edges"
}

# ---------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------
# The chip grid reaches the block's M7 straps from above at every
# crossing with its own straps, so each M7 strap carries a pin segment
# at a regular pitch over the whole die, not only at the die's edges.
# These pins are the sources of the static drop analysis.
#
# The rows are centred on each strap, as many as fit at the pitch, so
# both ends of the die keep a row within a few microns and the band's
# corner memories are fed from both sides.
set layer  [$tech findLayer M7]
set pitch  [ord::microns_to_dbu 21.6]
set length [ord::microns_to_dbu 1.08]

foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $layer} { continue }
      set x_min [$wire xMin]
      set x_max [$wire xMax]
      set y_min [$wire yMin]
      set y_max [$wire yMax]
      if {$y_max - $y_min < $pitch} { continue }
      set rows  [expr {($y_max - $y_min - $length) / $pitch + 1}]
      set first [expr {$y_min + ($y_max - $y_min - ($rows - 1) * $pitch - $length) / 2}]
      for {set y $first} {$y + $length <= $y_max} {incr y $pitch} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_min $y $x_max [expr {$y + $length}]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "pdn_pins: $name $pins pin segments on M7"
}
