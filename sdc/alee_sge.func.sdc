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
# The resets enter only reset synchronizers, here and in the partitions.
# The bound keeps the release within one eng_clk period of the pin, and
# hold is meaningless for an input with no clock.
set_max_delay 900.0 -ignore_clock_latency -from [get_ports {eng_rst_n mesh_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {eng_rst_n mesh_rst_n ring_rst_n}]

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
# hold is not checked. Scan inputs are inside the group because the
# chains carry no data while scan_en is low.
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $mesh_registers
set_false_path -hold -from $eng_registers -to $mesh_registers

# mesh_clk to eng_clk: Gray pointers of the response and write FIFOs and
# the Gray counts of marks sent, all through synchronizers
set_max_delay 900.0 -ignore_clock_latency -from $mesh_registers -to $eng_registers
set_false_path -hold -from $mesh_registers -to $eng_registers

# ring_clk to eng_clk: request toggle through a synchronizer, request
# word held in ring_clk registers until the toggle is seen
set_max_delay 900.0 -ignore_clock_latency -from $ring_registers -to $eng_registers
set_false_path -hold -from $ring_registers -to $eng_registers

# eng_clk to ring_clk: acknowledge toggle through a synchronizer, response
# word held in eng_clk registers
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $ring_registers
set_false_path -hold -from $eng_registers -to $ring_registers
