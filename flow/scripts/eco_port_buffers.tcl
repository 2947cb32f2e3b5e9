# =====================================================================
# eco_port_buffers.tcl
# Input port buffers restored on the routed database
# =====================================================================

# The routed repair may rebuild the logic behind an input port and take
# its port buffer into a gate, so that the port meets logic directly
# (layout L22: cpl_ready, desc_valid and pt_in_ctrl[0]). Each such port
# gets a buffer again beside its pin, the fill is redrawn around it and
# only the touched nets are routed anew. A database with no such port is
# left as it is.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# A port may meet a buffer, an inverter or a register
proc is_port_cell {master} {
  return [regexp {^(BUF|HB|INV|DFF|SDF|DHL|DLL)} [$master getName]]
}

# ---------------------------------------------------------------------
# Ports that meet logic
# ---------------------------------------------------------------------
set clocks {eng_clk mesh_clk ring_clk scan_clk}
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL"} { continue }
  if {[$bterm getName] in $clocks} { continue }
  set net [$bterm getNet]
  if {$net == "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {![is_port_cell [[$iterm getInst] getMaster]]} {
      lappend bare $bterm
      break
    }
  }
}
puts "eco_port_buffers: [llength $bare] input ports meet logic"
if {[llength $bare] == 0} { exit }

# ---------------------------------------------------------------------
# Buffers beside the pins
# ---------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set index 0
foreach bterm $bare {
  set name [$bterm getName]
  set pin  [lindex [$bterm getBPins] 0]
  set box  [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [$bterm getNet] -buffer_cell BUFx6f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  puts "eco_port_buffers: $name buffered at ($x, $y)"
  incr index
}
global_connect

detailed_placement
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# ---------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT) -verbose 1
write_db $::env(ECO_ODB)
