# =====================================================================
# write_netlist.tcl
# Netlist of a saved stage, scan chains included
# =====================================================================

# Taps, fill and decap have no function
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
