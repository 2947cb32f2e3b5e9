# =====================================================================
# alee_sge.func.sdc
# Block top constraints, functional mode
# =====================================================================

# Times in ps, capacitances in fF (ASAP7 libraries)

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
# Three asynchronous functional clocks. scan_clk has no clock in this
# mode, because test_mode deselects it at every root.
create_clock -name eng_clk  -period 943.4  [get_ports eng_clk]
create_clock -name mesh_clk -period 1000.0 [get_ports mesh_clk]
create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 28.3  [get_clocks eng_clk]
set_clock_uncertainty -setup 30.0  [get_clocks mesh_clk]
set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------
# Functional mode: every clock mux selects its functional clock and the
# reset synchronizers take their own path
set_case_analysis 0 [get_ports test_mode]

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]

# The shift clock is held outside test; the muxes deselect it anyway
set_case_analysis 0 [get_ports scan_clk]

# Chain inputs are held low outside test, so they start no timed path
set_case_analysis 0 [get_ports scan_in*]

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# eng_clk ports
# ---------------------------------------------------------------------
set eng_outside [at_mean_arrival eng_clk]

# Descriptors in, completions out
set_input_delay  {*}$eng_outside -max 400.0 [get_ports -filter "direction == input" {desc_* cpl_*}]
set_input_delay  {*}$eng_outside -min 0.0   [get_ports -filter "direction == input" {desc_* cpl_*}]
set_output_delay {*}$eng_outside -max 400.0 [get_ports -filter "direction == output" {desc_* cpl_*}]
set_output_delay {*}$eng_outside -min 0.0   [get_ports -filter "direction == output" {desc_* cpl_*}]

# ---------------------------------------------------------------------
# mesh_clk ports
# ---------------------------------------------------------------------
set mesh_outside [at_mean_arrival mesh_clk]

# Fabric read port
set_input_delay  {*}$mesh_outside -max 450.0 [get_ports -filter "direction == input" fr_*]
set_input_delay  {*}$mesh_outside -min 0.0   [get_ports -filter "direction == input" fr_*]
set_output_delay {*}$mesh_outside -max 450.0 [get_ports -filter "direction == output" fr_*]
set_output_delay {*}$mesh_outside -min 0.0   [get_ports -filter "direction == output" fr_*]

# Write ports A and B
set_input_delay  {*}$mesh_outside -max 450.0 [get_ports {wa_ready wb_ready}]
set_input_delay  {*}$mesh_outside -min 0.0   [get_ports {wa_ready wb_ready}]
set_output_delay {*}$mesh_outside -max 450.0 [get_ports -filter "direction == output" {wa_* wb_*}]
set_output_delay {*}$mesh_outside -min 0.0   [get_ports -filter "direction == output" {wa_* wb_*}]

# Pass-through bus
set_input_delay  {*}$mesh_outside -max 500.0 [get_ports {pt_in_data* pt_in_ctrl*}]
set_input_delay  {*}$mesh_outside -min 0.0   [get_ports {pt_in_data* pt_in_ctrl*}]
set_output_delay {*}$mesh_outside -max 500.0 [get_ports {pt_out_data* pt_out_ctrl*}]
set_output_delay {*}$mesh_outside -min 0.0   [get_ports {pt_out_data* pt_out_ctrl*}]

# ---------------------------------------------------------------------
# ring_clk ports
# ---------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_outside -max 1600.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_outside -min 0.0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 1600.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0    [get_ports {ring_out_valid ring_out_data*}]

# ---------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------
# The resets enter only reset synchronizers, here and in the partitions,
# and are asserted asynchronously. Their release is checked for recovery
# against each synchronizer's own clock, within one eng_clk period of the
# pin, which is also the longest bound the specification allows. The
# pins are asynchronous to every clock, so hold (removal) is not checked.
# The bound keeps the clock latencies, because each pin's delay below
# counts from its clock's mean arrival at the registers. With latencies
# ignored, that arrival (about 560 ps) came off the bound, and the reset
# nets to the far partitions missed by up to 240 ps.
set_max_delay 900.0 -from [get_ports {eng_rst_n mesh_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {eng_rst_n mesh_rst_n ring_rst_n}]

# The partitions' views model the release at their reset pins as a setup
# check against their own clock, and the assert as nothing. Each reset
# takes its own domain's clock at the pin, so that those checks have a clock, while
# the bound and the hold waiver above still decide. The bound to the
# partitions' pins holds up to there, and each partition bounds the rest.
set_input_delay {*}$eng_outside 0.0  [get_ports eng_rst_n]
set_input_delay {*}$mesh_outside 0.0 [get_ports mesh_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set partition_resets [get_pins {u_engine_*/eng_rst_n u_engine_*/ring_rst_n}]
set_max_delay 900.0 -to $partition_resets

# ---------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------
# Standard-cell registers clocked from a clock port, found through the
# clock mux and the tree. Partitions and memories are left out, because
# each of their pins belongs to one domain and is timed as such.
proc domain_registers {port} {
  set blocks {sge_engine fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
  set found {}
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs all] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] ni $blocks} {
      lappend found $cell
    }
  }
  return $found
}

set eng_registers  [domain_registers eng_clk]
set mesh_registers [domain_registers mesh_clk]
set ring_registers [domain_registers ring_clk]

# eng_clk to mesh_clk: Gray write pointers of the request and write FIFOs
# through synchronizers, and the request and side FIFO words that those
# pointers qualify. The bound keeps every bit of a pointer and its word
# within one period of either clock, and the clocks are asynchronous, so
# hold is not checked.
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $mesh_registers
set_false_path -hold -from $eng_registers -to $mesh_registers

# mesh_clk to eng_clk: Gray pointers of the response and write FIFOs and
# the Gray counts of marks sent, all through synchronizers
set_max_delay 900.0 -ignore_clock_latency -from $mesh_registers -to $eng_registers
# Asynchronous clocks, so hold is not checked
set_false_path -hold -from $mesh_registers -to $eng_registers

# ring_clk to eng_clk: request toggle through a synchronizer, request
# word held in ring_clk registers until the toggle is seen
set_max_delay 900.0 -ignore_clock_latency -from $ring_registers -to $eng_registers
# Asynchronous clocks, so hold is not checked
set_false_path -hold -from $ring_registers -to $eng_registers

# eng_clk to ring_clk: acknowledge toggle through a synchronizer, response
# word held in eng_clk registers
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $ring_registers
# Asynchronous clocks, so hold is not checked
set_false_path -hold -from $eng_registers -to $ring_registers

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# The scan ports keep the shift budget, counted from eng_clk here
set scan_budget 3000.0
set_input_delay  {*}$eng_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$eng_outside -min 0.0          [get_ports {scan_en scan_in*}]
set_output_delay {*}$eng_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$eng_outside -min 0.0          [get_ports scan_out*]

# Scan data pins of the top's swapped flops, and what drives them once
# stitched, grouped by the clock of each register
set chain_pins    [dict create]
set chain_sources [dict create]
foreach register [all_registers -edge_triggered] {
  set clocks {}
  set scan_pin {}
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { set clocks [get_property $pin clocks] }
    if {[$pin port_name] eq "SI"} { set scan_pin $pin }
  }
  if {[llength $scan_pin] && [llength $clocks] == 1} {
    dict lappend chain_pins [get_name $clocks] $scan_pin
  }
}
dict for {clock pins} $chain_pins {
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    set clocks [get_property $pin clocks]
    if {[get_property $pin is_register_clock] && [llength $clocks] == 1} {
      dict lappend chain_sources [get_name $clocks] $pin
    }
  }
}

# The scan flops check SI against the clock whatever SE holds, so scan_en
# at 0 leaves every hop timed. The hops carry data only in shift, so their
# setup is cut here. Their hold stays timed, because shift runs on the
# same trees behind the clock muxes, and the flow repairs hold with these
# constraints. Only hops within one clock are cut, and those through a
# lockup latch into another domain keep a crossing bound.
dict for {clock pins} $chain_pins {
  if {[dict exists $chain_sources $clock]} {
    set_false_path -setup -from [dict get $chain_sources $clock] -to $pins
  }
}

# mesh_clk and ring_clk meet only where a chain changes domain through a
# lockup latch, which no crossing above covers. Those hops carry no data
# outside shift, so they take the crossing bound, without hold.
foreach {from to} {mesh_clk ring_clk ring_clk mesh_clk} {
  if {[dict exists $chain_sources $from] && [dict exists $chain_pins $to]} {
    set_max_delay 900.0 -ignore_clock_latency -from [dict get $chain_sources $from] -to [dict get $chain_pins $to]
    set_false_path -hold -from [dict get $chain_sources $from] -to [dict get $chain_pins $to]
  }
}

# Stitched chain outputs carry the last register's state, which nothing
# reads outside test
set chain_ends {}
foreach pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {
  if {[get_property $pin is_register_clock]} { lappend chain_ends $pin }
}
if {[llength $chain_ends]} { set_false_path -to [get_ports scan_out*] }
