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

# ---------------------------------------------------------------------
# Memory clock lead
# ---------------------------------------------------------------------
# The tree builder gives each memory clock pin a leaf buffer of its own
# and balances it with the registers. Its input moves one level up the
# tree, to the net that feeds its own driver, so that the memory is
# clocked one buffer stage ahead of the registers that drive its inputs,
# whose hold at the memory pins is 50 ps (design review R13).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} { continue }
    if {[llength [[$iterm getNet] getITerms]] != 2} { continue }
    set leaf [net_driver [$iterm getNet]]
    if {$leaf == "" || ![string match BUF* [[$leaf getMaster] getName]]} { continue }
    set leaf_input [$leaf findITerm A]
    set feeder [net_driver [$leaf_input getNet]]
    if {$feeder == "" || ![string match BUF* [[$feeder getMaster] getName]]} { continue }
    $leaf_input disconnect
    $leaf_input connect [[$feeder findITerm A] getNet]
    incr moved
  }
}
puts "post_cts: $moved memory clock leaves moved one level up the tree"

source $::env(FLOW_SCRIPTS)/post_cts.tcl
