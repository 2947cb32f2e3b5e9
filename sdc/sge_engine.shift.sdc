# =====================================================================
# sge_engine.shift.sdc
# Engine partition constraints, scan shift mode
# =====================================================================

# Times in ps, capacitances in fF (ASAP7 libraries)

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
# The top selects scan_clk at every clock root in test, so both clock
# ports carry it
create_clock -name scan_clk -period 10000.0 [get_ports {eng_clk ring_clk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0  [get_clocks scan_clk]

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
# Test mode: reset synchronizers held released
set_case_analysis 1 [get_ports test_mode]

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
set functional_inputs  [get_ports -filter "direction == input" {dsp_* rdb_* wra_* wrb_* ctx_* cpl_* ring_in_*}]
set functional_outputs [get_ports -filter "direction == output" {dsp_* rdb_* wra_* wrb_* ctx_* cpl_* ring_out_*}]
set_input_delay  {*}$scan_outside -max $scan_budget $functional_inputs
set_input_delay  {*}$scan_outside -min 0.0          $functional_inputs
set_output_delay {*}$scan_outside -max $scan_budget $functional_outputs
set_output_delay {*}$scan_outside -min 0.0          $functional_outputs

# ---------------------------------------------------------------------
# Asynchronous resets and strap
# ---------------------------------------------------------------------
# Both resets enter only the reset synchronizers, whose outputs test_mode
# holds released. The bound matches functional mode, and hold is
# meaningless for an input with no clock.
set_max_delay 900.0 -ignore_clock_latency -from [get_ports {eng_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {eng_rst_n ring_rst_n}]

# The identity strap is tied at the top and read in both domains. It
# takes scan_clk, so that the ring node's identity register has a clock,
# and keeps the bound of an asynchronous input.
set_input_delay {*}$scan_outside 0.0 [get_ports engine_id*]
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
set ring_registers [domain_registers ring_clk]
set eng_inputs     [functional_pins $eng_registers]
set ring_inputs    [functional_pins $ring_registers]

# Both trees carry scan_clk here, but their insertion differs by hundreds
# of ps, and the functional crossings never carry data in shift. They keep
# the functional bound and give up the hold check, to avoid hold buffers
# on paths that do not toggle.
set_max_delay 900.0 -ignore_clock_latency -from $ring_registers -to $eng_inputs
set_false_path -hold -from $ring_registers -to $eng_inputs

# Acknowledge toggle and held response word, eng_clk tree to ring_clk tree
set_max_delay 900.0 -ignore_clock_latency -from $eng_registers -to $ring_inputs
set_false_path -hold -from $eng_registers -to $ring_inputs
