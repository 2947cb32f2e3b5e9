# =====================================================================
# post_cts.tcl
# Top repair after the tree
# =====================================================================

# The chain input buffers were held through placement so that the
# placement repair kept them. Released now, the repair can size them and
# buffer their wires to the partitions, 400 um from the east pins.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
