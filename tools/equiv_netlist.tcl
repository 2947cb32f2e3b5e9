# =====================================================================
# equiv_netlist.tcl
# Placed netlist for the equivalence check
# =====================================================================

# The scan outputs go, as they go from the reference. Taps and fillers
# have no function.
read_db $::env(EQUIV_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
