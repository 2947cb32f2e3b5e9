# =====================================================================
# alee_sge.shift.sdc
# Block top constraints, scan shift mode
# =====================================================================

# Times in ps, capacitances in fF (ASAP7 libraries)

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
# test_mode selects scan_clk at the eng_clk, mesh_clk and ring_clk roots,
# so it reaches every register of the top and the partitions through the
# functional trees. The functional clock ports reach nothing.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0  [get_clocks scan_clk]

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
# Test mode: scan_clk at every clock root, reset synchronizers held released
set_case_analysis 1 [get_ports test_mode]

# The functional clocks are held in shift; the muxes deselect them anyway
set_case_analysis 0 [get_ports {eng_clk mesh_clk ring_clk}]

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# scan_clk ports
# ---------------------------------------------------------------------
# Every data port, scan_en included, is timed on scan_clk in shift
set scan_outside [at_mean_arrival scan_clk]
set scan_budget  3000.0

# Scan chains and enable
set_input_delay  {*}$scan_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_outside -min 0.0          [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0          [get_ports scan_out*]

# Functional ports
set functional_inputs  [get_ports -filter "direction == input" {desc_* cpl_* fr_* wa_* wb_* pt_* ring_in_*}]
set functional_outputs [get_ports -filter "direction == output" {desc_* cpl_* fr_* wa_* wb_* pt_* ring_out_*}]
set_input_delay  {*}$scan_outside -max $scan_budget $functional_inputs
set_input_delay  {*}$scan_outside -min 0.0          $functional_inputs
set_output_delay {*}$scan_outside -max $scan_budget $functional_outputs
set_output_delay {*}$scan_outside -min 0.0          $functional_outputs

# ---------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------
# The resets enter only reset synchronizers, top and partition alike, and
# test_mode holds every synchronizer's output released, so no register of
# a chain sees a reset in shift. The pins are held released while the
# chains shift (an integration rule), which leaves no reset path to time.
# Timed against scan_clk, whose trees all start from one root, a release
# measured the spread between the domains' trees against a bound that
# matters only in function.
set_case_analysis 1 [get_ports {eng_rst_n mesh_rst_n ring_rst_n}]

# ---------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------
# Standard-cell registers behind a functional clock port's mux, found
# through the clock network. Partitions and memories are left out,
# because each of their pins belongs to one domain.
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

# Functional inputs of a register group, without the scan pins, so that
# the chains between domains (through their lockup latches) stay timed
proc functional_pins {cells} {
  set found {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && [$pin port_name] ni {SI SE}} {
      lappend found $pin
    }
  }
  return $found
}

set eng_registers  [domain_registers eng_clk]
set mesh_registers [domain_registers mesh_clk]
set ring_registers [domain_registers ring_clk]
set eng_inputs     [functional_pins $eng_registers]
set mesh_inputs    [functional_pins $mesh_registers]
set ring_inputs    [functional_pins $ring_registers]

# Every tree carries scan_clk here, but their insertions differ by
# hundreds of ps, and the functional crossings carry no data in shift.
# They keep the functional bound and give up the hold check, to avoid
# hold buffers on paths that do not toggle.
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $mesh_inputs
set_false_path -hold -from $eng_registers -to $mesh_inputs

# Gray pointers and mark counts, mesh_clk tree to eng_clk tree
set_max_delay 900.0 -ignore_clock_latency -from $mesh_registers -to $eng_inputs
# No data crosses in shift, so hold is not checked
set_false_path -hold -from $mesh_registers -to $eng_inputs

# Ring request toggle and held word, ring_clk tree to eng_clk tree
set_max_delay 900.0 -ignore_clock_latency -from $ring_registers -to $eng_inputs
# No data crosses in shift, so hold is not checked
set_false_path -hold -from $ring_registers -to $eng_inputs

# Acknowledge toggle and held response word, eng_clk tree to ring_clk tree
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $ring_inputs
# No data crosses in shift, so hold is not checked
set_false_path -hold -from $eng_registers -to $ring_inputs
