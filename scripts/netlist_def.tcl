# =====================================================================
# netlist_def.tcl
# Unplaced DEF of a netlist, for its connections
# =====================================================================

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(NETLIST_TOP)
initialize_floorplan -die_area {0 0 20 20} -core_area {1.08 1.08 18.92 18.92} -site asap7sc7p5t
write_def $::env(NETLIST_DEF)
