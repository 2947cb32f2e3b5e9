# =====================================================================
# sge_engine.func.sdc
# Engine partition constraints, functional mode
# =====================================================================

# Times in ps, capacitances in fF (ASAP7 libraries)

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
create_clock -name eng_clk  -period 943.4  [get_ports eng_clk]
create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 28.3  [get_clocks eng_clk]
set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------
# Functional mode: clocks and reset synchronizers take their own path
set_case_analysis 0 [get_ports test_mode]

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]

# Chain inputs are held low outside test, so they start no timed path
set_case_analysis 0 [get_ports scan_in*]

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# In the east column the side-edge outputs face the die edge, so their
# nets cross the partition (92 um of M6 at 0.18 fF/um) to the channel
# west of it. Those drivers are sized for that wire and a buffer.
set_load 20.0 [get_ports {scan_out* ring_out_*}]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# eng_clk ports
# ---------------------------------------------------------------------
# Inputs give the outside 60% of the period and outputs 50%. Every input
# enters a register within two gate levels and every output leaves one, so
# the inside needs little. The broadcasts reach the farthest partition from
# the mid-spine register, while the chains that take outputs have a stage
# at the partition's own edge.
set eng_outside [at_mean_arrival eng_clk]
set eng_input   566.0
set eng_output  472.0

# Descriptor records
set_input_delay  {*}$eng_outside -max $eng_input  [get_ports {dsp_valid dsp_data* dsp_flush}]
set_input_delay  {*}$eng_outside -min 0.0         [get_ports {dsp_valid dsp_data* dsp_flush}]
set_output_delay {*}$eng_outside -max $eng_output [get_ports dsp_credit]
set_output_delay {*}$eng_outside -min 0.0         [get_ports dsp_credit]

# Read beats
set_input_delay  {*}$eng_outside -max $eng_input  [get_ports {rdb_valid rdb_data* rdb_fault}]
set_input_delay  {*}$eng_outside -min 0.0         [get_ports {rdb_valid rdb_data* rdb_fault}]
set_output_delay {*}$eng_outside -max $eng_output [get_ports rdb_credit]
set_output_delay {*}$eng_outside -min 0.0         [get_ports rdb_credit]

# Write beats, destinations A and B
set_input_delay  {*}$eng_outside -max $eng_input  [get_ports -filter "direction == input" {wra_* wrb_*}]
set_input_delay  {*}$eng_outside -min 0.0         [get_ports -filter "direction == input" {wra_* wrb_*}]
set_output_delay {*}$eng_outside -max $eng_output [get_ports -filter "direction == output" {wra_* wrb_*}]
set_output_delay {*}$eng_outside -min 0.0         [get_ports -filter "direction == output" {wra_* wrb_*}]

# Fault store
set_input_delay  {*}$eng_outside -max $eng_input  [get_ports {ctx_load_valid ctx_load_data* ctx_save_credit}]
set_input_delay  {*}$eng_outside -min 0.0         [get_ports {ctx_load_valid ctx_load_data* ctx_save_credit}]
set_output_delay {*}$eng_outside -max $eng_output [get_ports {ctx_save_valid ctx_save_tag* ctx_save_data*}]
set_output_delay {*}$eng_outside -min 0.0         [get_ports {ctx_save_valid ctx_save_tag* ctx_save_data*}]

# Completion requests
set_input_delay  {*}$eng_outside -max $eng_input  [get_ports cpl_credit]
set_input_delay  {*}$eng_outside -min 0.0         [get_ports cpl_credit]
set_output_delay {*}$eng_outside -max $eng_output [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$eng_outside -min 0.0         [get_ports {cpl_valid cpl_data*}]

# ---------------------------------------------------------------------
# ring_clk ports
# ---------------------------------------------------------------------
# Same shares as eng_clk: the ring node's registers sit at the pins
set ring_outside [at_mean_arrival ring_clk]
set ring_input   2400.0
set ring_output  2000.0

# Register ring
set_input_delay  {*}$ring_outside -max $ring_input  [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_outside -min 0.0          [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max $ring_output [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0          [get_ports {ring_out_valid ring_out_data*}]

# ---------------------------------------------------------------------
# Asynchronous resets and strap
# ---------------------------------------------------------------------
# Both resets enter only the reset synchronizers. The bound keeps the
# release within one eng_clk period of the pin, and hold is meaningless
# for an input with no clock.
set_max_delay 900.0 -ignore_clock_latency -from [get_ports {eng_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {eng_rst_n ring_rst_n}]

# The identity strap is tied at the top, where no path reaches it, and
# never changes in operation. It takes the clocks of both domains that
# read it, so that the ring node's identity register has a clock, and
# keeps the bound and the hold waiver of an asynchronous input.
set_input_delay  {*}$eng_outside 0.0 [get_ports engine_id*]
set_input_delay  {*}$ring_outside 0.0 -add_delay [get_ports engine_id*]
set_max_delay 900.0 -ignore_clock_latency -from [get_ports engine_id*]
set_false_path -hold -from [get_ports engine_id*]

# ---------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------
# Registers clocked from a clock port, found through the clock network
proc domain_registers {port} {
  set found {}
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs all] {
    lappend found [$pin instance]
  }
  return $found
}

set eng_registers  [domain_registers eng_clk]
set ring_registers [domain_registers ring_clk]

# Ring requests reach eng_clk through the toggle synchronizer, with the
# request word held in ring_clk registers until the toggle is seen. The
# bound keeps the word and the toggle within one eng_clk period, and the
# clocks are asynchronous, so hold is not checked.
set_max_delay 900.0 -ignore_clock_latency -from $ring_registers -to $eng_registers
set_false_path -hold -from $ring_registers -to $eng_registers

# Responses go back the same way: acknowledge toggle through a synchronizer,
# response word held in eng_clk registers.
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $ring_registers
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

# Scan data pins of the swapped flops, and what drives them once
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

# Stitched chain outputs carry the last register's state, which nothing
# reads outside test
set chain_ends {}
foreach pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {
  if {[get_property $pin is_register_clock]} { lappend chain_ends $pin }
}
if {[llength $chain_ends]} { set_false_path -to [get_ports scan_out*] }
