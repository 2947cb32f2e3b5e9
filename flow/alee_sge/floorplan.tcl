# =====================================================================
# floorplan.tcl
# Top floorplan: partitions, memories and pins
# =====================================================================

# The flow sources this file inside a procedure
set block [ord::get_db_block]
set ::site_width 0.054
set ::row_height 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] \
    -location [list [snap $x $::site_width] [snap $y $::row_height]] \
    -orientation $orient
}

# ---------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------
set partition_master [[ord::get_db] findMaster sge_engine]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set edge_margin 2.16
set row_margin  3.24
set channel     11.88
set spine       39.96
set halo        2.16

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------
# Two rows of four east of the west band, around the spine. Column c
# holds engine 2c in the north row and engine 2c+1 in the south row; the
# south row is flipped so that its data pins face the spine too.
set columns_left [expr {$die_width - $edge_margin - 4 * $partition_width - 3 * $channel}]
set south_y      $row_margin
set north_y      [expr {$row_margin + $partition_height + $spine}]
set spine_axis   [expr {$row_margin + $partition_height + $spine / 2}]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$columns_left + $column * ($partition_width + $channel)}]
  place_at [$block findInst u_engine_[expr {2 * $column}]]     $x $north_y R0
  place_at [$block findInst u_engine_[expr {2 * $column + 1}]] $x $south_y MX
}

# ---------------------------------------------------------------------
# Memories in the west band
# ---------------------------------------------------------------------
# Every memory is mirrored (MY) so that its pins on the west edge face
# the logic to the east. The read FIFO stands in one column on the spine
# axis, each write FIFO as a two-by-two block north and south of it.
set regfile_width [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]}]
set read_height   [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set write_height  [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set pitch_x       [expr {$regfile_width + 2 * $halo}]

set west_x  [expr {1.08 + $halo}]
set east_x  [expr {$west_x + $pitch_x}]

set read_fifo   [instances_of fakeregfile_128x64]
set read_bottom [expr {$spine_axis - (4 * $read_height + 3 * 2 * $halo) / 2}]
set y $read_bottom
foreach inst $read_fifo {
  place_at $inst $east_x $y MY
  set y [expr {$y + $read_height + 2 * $halo}]
}
set read_top [expr {$y - 2 * $halo}]

# Write FIFO A above the read column, B below it
set write_a [instances_of fakeregfile_64x64 *write_a*]
set write_b [instances_of fakeregfile_64x64 *write_b*]
set a_bottom [expr {$read_top + 2 * $halo}]
set b_bottom [expr {$read_bottom - 2 * $halo - 2 * $write_height - 2 * $halo}]
foreach {fifo bottom} [list $write_a $a_bottom $write_b $b_bottom] {
  foreach inst $fifo corner {0 1 2 3} {
    set x [expr {$corner % 2 ? $east_x : $west_x}]
    set y [expr {$bottom + ($corner / 2) * ($write_height + 2 * $halo)}]
    place_at $inst $x $y MY
  }
}

# Descriptor queue and fault store at the band's east side, beside the
# spine: the fault store on the axis, a queue bank north and south of it
set queue_master [[ord::get_db] findMaster fakeram7_64x256]
set queue_width  [ord::dbu_to_microns [$queue_master getWidth]]
set queue_height [ord::dbu_to_microns [$queue_master getHeight]]
set store_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set band_east_x  [expr {$columns_left - $channel - $queue_width}]

set store [instances_of fakeram_256x128]
set store_bottom [expr {$spine_axis - $store_height / 2}]
place_at [lindex $store 0] $band_east_x $store_bottom MY

lassign [instances_of fakeram7_64x256] bank_0 bank_1
place_at $bank_0 $band_east_x [expr {$store_bottom + $store_height + 2 * $halo}] MY
place_at $bank_1 $band_east_x [expr {$store_bottom - 2 * $halo - $queue_height}] MY

foreach inst [concat [instances_of sge_engine] $read_fifo $write_a $write_b $store $bank_0 $bank_1] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
# Pass-through pins stand on M7 over the two middle columns, the bus
# crossing the partitions above their M5.
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_property $port name] }
  return [lsort -dictionary $names]
}

set middle_left  [expr {$columns_left + $partition_width + $channel}]
set middle_right [expr {$middle_left + 2 * $partition_width + $channel}]
# A pin's location is its centre, so it stands half its length inside
# the edge; at the edge itself half of it lies outside the die. The pin
# is one track wide, since M7's width table allows 0.032 um and 0.16 um
# but nothing between.
set pin_length 0.256
foreach {pattern edge_y} [list {pt_in_*} [expr {$pin_length / 2}] {pt_out_*} [expr {$die_height - $pin_length / 2}]] {
  set names [bus_ports $pattern]
  set step [snap [expr {($middle_right - $middle_left) / [llength $names]}] 0.064]
  set x [snap [expr {$middle_left + $step / 2}] 0.064]
  foreach name $names {
    place_pin -pin_name $name -layer M7 -location [list [expr {$x + 0.016}] $edge_y] -pin_size [list 0.032 $pin_length]
    set x [expr {$x + $step}]
  }
}

# Fabric, descriptor and completion ports on the west edge, north to
# south in the order of their memories; ring, scan, clocks and resets on
# the east edge
set west_groups {
  {wa_*}             0.76 0.98
  {desc_*}           0.54 0.76
  {fr_req_* fr_rsp_*} 0.30 0.54
  {cpl_*}            0.24 0.30
  {wb_*}             0.02 0.24
}
foreach {patterns start end} $west_groups {
  set names {}
  foreach pattern $patterns { set names [concat $names [bus_ports $pattern]] }
  set_io_pin_constraint -pin_names $names \
    -region [format "left:%.2f-%.2f" [expr {$start * $die_height}] [expr {$end * $die_height}]]
}
set_io_pin_constraint -pin_names [lsort -unique [concat [bus_ports {ring_in_*}] [bus_ports {ring_out_*}] [bus_ports {scan_in*}] [bus_ports {scan_out*}] [bus_ports scan_en] [bus_ports test_mode]]] \
  -region right:*

# Clocks and resets enter at the east end of the spine, where the clock
# muxes and the reset synchronizers stand; the recovery bound from a
# reset pin to its synchronizer is one eng_clk period.
set_io_pin_constraint -pin_names [concat [bus_ports {*_clk}] [bus_ports {*_rst_n}]] \
  -region [format "right:%.2f-%.2f" [expr {$spine_axis - $spine / 2}] [expr {$spine_axis + $spine / 2}]]

place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks
