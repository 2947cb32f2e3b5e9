# =====================================================================
# port_regions.tcl
# Port registers and their loops kept beside their pins
# =====================================================================

# The word registers of each write port drive only the west pins, with
# 450 ps of the mesh_clk period left for them. Left free, the placer drew
# the address word into the channels by the address counters, 290 um from
# its pins (-94 ps). Each port's registers get a region over its own
# write FIFO memories, up to the descriptor queue's memories, so the long
# wire moves onto the register-to-register path before them. The address
# counters, with the address copy and the pending word that close their
# loop, go into the same region: left free, they sat in the channel
# between columns 0 and 1, up to 190 um from the port, and the loop
# missed mesh_clk by 51 ps at the global route (layout L26).
set block [ord::get_db_block]

set queue_west 1000000000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set queue_west [expr {min($queue_west, [[$inst getBBox] xMin])}]
  }
}
set halo [ord::microns_to_dbu 2.16]
set core [$block getCoreArea]

foreach port {a b} {
  set x_min 1000000000
  set y_min 1000000000
  set y_max -1000000000
  foreach inst [$block getInsts] {
    if {[string match "u_write_$port.u_fifo.g_data*u_macro" [$inst getName]]} {
      set box [$inst getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
  set x_min [expr {max([$core xMin], $x_min - $halo)}]
  set y_min [expr {max([$core yMin], $y_min - $halo)}]
  set y_max [expr {min([$core yMax], $y_max + $halo)}]

  set region [odb::dbRegion_create $block "write_${port}_port"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min [expr {$queue_west - $halo}] $y_max

  set pattern [format {^u_write_%s\.u_fifo\.(port_((addr|addr_copy|data|strb)\\?\[|(full|mark)\$)|pending_|u_address\.)} $port]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts "port_regions: write $port port, $members cells in [format %.1f [expr {($queue_west - $halo - $x_min) / 1000.0}]] x [format %.1f [expr {($y_max - $y_min) / 1000.0}]] um"
}

# ---------------------------------------------------------------------
# Completion port FIFO
# ---------------------------------------------------------------------
# The completion FIFO's head drives cpl_data and takes cpl_ready, both
# with 400 ps of the eng_clk period outside. Left free, the placer drew
# it into the spine toward the completion chain, about 250 um from its
# pins, and cpl_ready missed setup by 91 ps at the global route (layout
# L25). Its registers get a region in the band, level with the pins.
set pin_low  1000000000
set pin_high -1000000000
foreach bterm [$block getBTerms] {
  if {![string match "cpl_*" [$bterm getName]]} { continue }
  foreach bpin [$bterm getBPins] {
    set pin_low  [expr {min($pin_low, [[$bpin getBBox] yMin])}]
    set pin_high [expr {max($pin_high, [[$bpin getBBox] yMax])}]
  }
}
set reach [ord::microns_to_dbu 15]
set region [odb::dbRegion_create $block "completion_port"]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$pin_low - $reach}] [expr {$queue_west - $halo}] [expr {$pin_high + $reach}]

set members 0
foreach inst [$block getInsts] {
  if {[string match "u_control.u_complete.u_fifo.*" [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts "port_regions: completion port, $members cells"
