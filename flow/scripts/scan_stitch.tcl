# =====================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# =====================================================================

# Chain k of a partition runs from scan_in[k] through its share of the
# ring_clk flops, a lockup latch, and its share of the eng_clk flops to
# scan_out[k]. Top chain c starts at scan_out[c mod 8] of partition c/8
# and runs through top flops of eng_clk, mesh_clk and ring_clk near that
# partition, with a lockup latch at each change of domain, to scan_out[c].

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# ---------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------
# The clock net is traced back through buffers and clock muxes to the
# functional clock port that feeds it.
# The flow sources this file inside a procedure, so shared state lives
# in the global namespace.
array unset ::scan_clock_root
proc clock_root {net} {
  set key [$net getName]
  if {[info exists ::scan_clock_root($key)]} { return $::scan_clock_root($key) }
  set ::scan_clock_root($key) ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {eng_clk mesh_clk ring_clk}} {
      set ::scan_clock_root($key) [$bterm getName]
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] == "NULL"} { continue }
      set root [clock_root [$input getNet]]
      if {$root != ""} {
        set ::scan_clock_root($key) $root
        return $root
      }
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain == ""} {
    utl::warn FLW 1 "[$inst getName] has no functional clock; left off the chains"
    continue
  }
  lappend flops_of($domain) $inst
}

# ---------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------
# Each domain is walked in horizontal lanes, west to east and back, and
# cut into one piece per chain; piece k of every domain goes to chain k.
set core [$block getCoreArea]
set ::scan_core_bottom [$core yMin]
set ::scan_lane_height [expr {max(1, [$core dy] / ($chain_count * 3))}]

proc lane_key {inst} {
  lassign [$inst getLocation] x y
  set lane [expr {($y - $::scan_core_bottom) / $::scan_lane_height}]
  set along [expr {$lane % 2 ? -$x : $x}]
  return [list $lane $along]
}

proc by_lane {first second} {
  lassign [lane_key $first]  lane_a along_a
  lassign [lane_key $second] lane_b along_b
  if {$lane_a != $lane_b} { return [expr {$lane_a - $lane_b}] }
  return [expr {$along_a < $along_b ? -1 : $along_a > $along_b}]
}

proc pieces_in_order {ordered count} {
  set total [llength $ordered]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    lappend result [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
  return $result
}

proc pieces {insts count} {
  return [pieces_in_order [lsort -command by_lane $insts] $count]
}

# ---------------------------------------------------------------------
# Net helpers
# ---------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Past the port buffers of the placement step
proc chain_start {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { break }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { break }
    set net [output_net $inst Y]
  }
  return $net
}

# The pin that the chain end drives: the output port buffer's input, or
# the port itself. Whatever tied it low before is removed.
proc attach_chain_end {bterm net} {
  set port_net [$bterm getNet]
  set sink $bterm
  if {$port_net != "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
      }
    }
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $net

  # Synthesis may have named the shared tie-low net after the port it
  # tied. Left with that name, the netlist writer joins it to the port
  # again, and the port gets two drivers.
  if {$old_net != "NULL" && ![llength [$old_net getBTerms]] && [$old_net getName] eq [$bterm getName]} {
    $old_net rename "[string map {\[ _ \] {}} [$bterm getName]]_tie"
  }
  remove_dead_drivers $old_net
}

proc remove_dead_drivers {net} {
  if {$net == "NULL" || [llength [$net getBTerms]]} { return }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} { return }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
}

proc place_between {inst first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------
set is_top [expr {[$block findBTerm mesh_clk] != "NULL"}]
if {$is_top} {
  set domain_order {eng_clk mesh_clk ring_clk}
} else {
  set domain_order {ring_clk eng_clk}
}

# At the top, chains 8p to 8p+7 leave partition p, so each top flop goes
# to the nearest partition whose share is not yet full. A share holds at
# most 1.5 times an even split, which keeps the longest chain within 10%
# of what an even split gives; the flops with most to lose by a second
# choice go first. Every share is then cut into its eight chains' pieces.
proc partition_distance {inst box} {
  lassign [$inst getLocation] x y
  return [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
}

proc partition_shares {insts} {
  set block [ord::get_db_block]
  set boxes {}
  for {set partition 0} {$partition < 8} {incr partition} {
    lappend boxes [[$block findInst u_engine_$partition] getBBox]
    set share($partition) {}
  }
  set limit [expr {max(1, int(ceil(1.5 * [llength $insts] / 8.0)))}]

  set entries {}
  foreach inst $insts {
    set choices {}
    for {set partition 0} {$partition < 8} {incr partition} {
      lappend choices [list [partition_distance $inst [lindex $boxes $partition]] $partition]
    }
    set choices [lsort -integer -index 0 $choices]
    lappend entries [list [expr {[lindex $choices 1 0] - [lindex $choices 0 0]}] $inst $choices]
  }
  foreach entry [lsort -integer -decreasing -index 0 $entries] {
    foreach choice [lindex $entry 2] {
      set partition [lindex $choice 1]
      if {[llength $share($partition)] < $limit} {
        lappend share($partition) [lindex $entry 1]
        break
      }
    }
  }

  set shares {}
  for {set partition 0} {$partition < 8} {incr partition} {
    lappend shares $share($partition)
  }
  return $shares
}

foreach domain $domain_order {
  if {![info exists flops_of($domain)]} { set flops_of($domain) {} }
  if {$is_top} {
    set piece_of($domain) {}
    foreach share [partition_shares $flops_of($domain)] {
      set piece_of($domain) [concat $piece_of($domain) [pieces $share [expr {$chain_count / 8}]]]
    }
  } else {
    set piece_of($domain) [pieces $flops_of($domain) $chain_count]
  }
}

# A synchronizer's first stage may feed its second stage alone, so the
# second stage follows it in the chain, with no latch between.
proc base_name {inst} {
  return [lindex [split [$inst getName] "$"] 0]
}

foreach domain $domain_order {
  array unset flop_by_name
  foreach flop $flops_of($domain) {
    set flop_by_name([base_name $flop]) $flop
  }
  set followers {}
  foreach flop $flops_of($domain) {
    set name [base_name $flop]
    if {![string match "*stage1*" $name]} { continue }
    set second [string map {stage1 stage2} $name]
    if {[info exists flop_by_name($second)]} {
      set follower($name) $flop_by_name($second)
      lappend followers $flop_by_name($second)
    }
  }
  set pieces {}
  foreach piece $piece_of($domain) {
    set paired {}
    foreach flop $piece {
      if {[lsearch -exact $followers $flop] >= 0} { continue }
      lappend paired $flop
      set name [base_name $flop]
      if {[info exists follower($name)]} { lappend paired $follower($name) }
    }
    lappend pieces $paired
  }
  set piece_of($domain) $pieces
  array unset follower
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$is_top} {
    set partition [$block findInst "u_engine_[expr {$chain / 8}]"]
    set net [output_net $partition "scan_out\[[expr {$chain % 8}]\]"]
  } else {
    set net [chain_start [$block findBTerm "scan_in\[$chain\]"]]
  }

  # A synchronizer's first stage never ends a chain
  set order {}
  foreach domain $domain_order {
    set piece [lindex $piece_of($domain) $chain]
    if {[llength $piece] == 0} { continue }
    lappend order $domain $piece
  }
  if {![llength $order]} {
    attach_chain_end [$block findBTerm "scan_out\[$chain\]"] $net
    continue
  }

  # A piece of first stages alone goes to the front of the chain
  set last_piece [lindex $order end]
  set other [lsearch -not -glob [lmap flop $last_piece {$flop getName}] "*stage1*"]
  if {$other < 0 && [llength $order] > 2} {
    set order [concat [lrange $order end-1 end] [lrange $order 0 end-2]]
    set last_piece [lindex $order end]
  }
  set tail [lindex $last_piece end]
  if {[string match "*stage1*" [$tail getName]]} {
    for {set index [expr {[llength $last_piece] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match "*stage1*" [[lindex $last_piece $index] getName]]} { break }
    }
    if {$index >= 0} {
      set moved [lindex $last_piece $index]
      set last_piece [linsert [lreplace $last_piece $index $index] end $moved]
      lset order end $last_piece
    } else {
      utl::warn FLW 2 "chain $chain ends on [$tail getName], a synchronizer's first stage"
    }
  }

  set previous ""
  foreach {domain piece} $order {
    # Lockup latch, open while the launching clock is low
    if {$previous != ""} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_${lockups}"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      place_between $latch $previous [lindex $piece 0]
      set net [output_net $latch Q]
      incr lockups
    }
    foreach flop $piece {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
      set previous $flop
    }
  }
  attach_chain_end [$block findBTerm "scan_out\[$chain\]"] $net
}
puts "scan_stitch: $chain_count chains, $lockups lockup latches"

# ---------------------------------------------------------------------
# Chain input buffers
# ---------------------------------------------------------------------
# The placement step buffers no port under case analysis, so a chain
# input would meet its first flop or lockup latch directly.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} { continue }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    $first setDoNotTouch 1
    continue
  }
  regexp {[0-9]+} [$bterm getName] index
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "scan_stitch: $port_buffers chain input buffers"
foreach domain $domain_order {
  puts "scan_stitch: [llength $flops_of($domain)] $domain flops"
}

# ---------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------
# One buffer per tile of scan flops, and one trunk buffer per row of
# tiles, all fed from the port (or its buffer). Buffers that the timing-
# driven placement put on the net are taken out first.
set tile [ord::microns_to_dbu $::env(SCAN_EN_TILE)]
set root_net [chain_start [$block findBTerm scan_en]]

array set tile_loads {}
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm SE]
  lappend old_nets [[$iterm getNet] getName]
  lassign [$inst getLocation] x y
  lappend tile_loads([expr {$x / $tile}],[expr {$y / $tile}]) $iterm
}

array set row_leaves {}
set leaf_count 0
foreach key [lsort [array names tile_loads]] {
  lassign [split $key ,] column row
  set leaf [odb::dbInst_create $block $buffer_master "scan_en_leaf_${column}_${row}"]
  $leaf setLocation [expr {$column * $tile + $tile / 2}] [expr {$row * $tile + $tile / 2}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "scan_en_leaf_net_${column}_${row}"]
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $tile_loads($key) {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend row_leaves($row) $leaf
  incr leaf_count
}

foreach row [lsort -integer [array names row_leaves]] {
  set trunk [odb::dbInst_create $block $buffer_master "scan_en_trunk_${row}"]
  set leaves $row_leaves($row)
  set middle [lindex $leaves [expr {[llength $leaves] / 2}]]
  lassign [$middle getLocation] x y
  $trunk setLocation $x [expr {$y + [ord::microns_to_dbu 0.27]}]
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block "scan_en_trunk_net_${row}"]
  [$trunk findITerm Y] connect $trunk_net
  [$trunk findITerm A] connect $root_net
  foreach leaf $leaves {
    [$leaf findITerm A] connect $trunk_net
  }
}

foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && $name != [$root_net getName]} { remove_dead_drivers $net }
}
puts "scan_stitch: scan_en tree of [array size row_leaves] trunk and $leaf_count leaf buffers"

# Supplies of the new latches and buffers
global_connect
