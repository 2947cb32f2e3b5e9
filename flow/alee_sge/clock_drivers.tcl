# =====================================================================
# clock_drivers.tcl
# One clock driver beside each memory clock pin
# =====================================================================

# Each memory clock pin gets its own buffer, placed at the pin side of
# the memory, so that the tree builds it in as an ordinary sink and the
# memory's 25 fF pin load never hangs on a shared leaf.
set block  [ord::get_db_block]
set driver [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

set drivers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} { continue }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} { continue }
    set clock_net [$iterm getNet]
    set name "[$inst getName]_${pin}_driver"
    set buffer [odb::dbInst_create $block $driver $name]
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_clock"]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $clock_net

    # East of the mirrored memory, where its pins are
    set box [$inst getBBox]
    $buffer setLocation [expr {[$box xMax] + [ord::microns_to_dbu 2.5]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr drivers
  }
}
global_connect
puts "clock_drivers: $drivers memory clock drivers"

# ---------------------------------------------------------------------
# Clock port buffers
# ---------------------------------------------------------------------
# Each clock input meets a buffer before the test clock muxes, as every
# other input meets its port buffer. They are held, because the placement
# repair takes out a buffer that drives a single mux.
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set buffered 0
foreach name {eng_clk mesh_clk ring_clk scan_clk} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setDoNotTouch 1
  incr buffered
}
global_connect
puts "clock_drivers: $buffered clock port buffers"
