# =====================================================================
# port_net_names.tcl
# Nets that carry a port's name without its port
# =====================================================================

# Synthesis named the tie-low net of each scan output after that port.
# Once the chain and the port buffers take the port, the tie net keeps
# the name, and a netlist written from the database joins it to the
# port again, so that the port has two drivers. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net == "NULL" || $net == [$bterm getNet]} { continue }
  $net rename "[string map {[ _ ] {}} $name]_internal"
  incr renamed
}
puts "port_net_names: $renamed nets renamed"
