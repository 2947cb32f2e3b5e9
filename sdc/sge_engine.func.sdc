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

# Chain outputs are tied low until the chains are stitched in the layout
set chain_ends {}
foreach pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {
  if {[get_property $pin is_register_clock]} { lappend chain_ends $pin }
}

# Stitched chain outputs carry the last register's state, which nothing reads outside test
if {[llength $chain_ends]} { set_false_path -to [get_ports scan_out*] }

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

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

# The identity strap is tied at the top and read in both domains, so it
# belongs to neither clock. It keeps the same bound.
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
# clocks are asynchronous, so hold is not checked. Scan inputs are inside
# the group because the chains carry no data while scan_en is low.
set_max_delay 900.0 -ignore_clock_latency -from $ring_registers -to $eng_registers
set_false_path -hold -from $ring_registers -to $eng_registers

# Responses go back the same way: acknowledge toggle through a synchronizer,
# response word held in eng_clk registers.
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $ring_registers
set_false_path -hold -from $eng_registers -to $ring_registers
