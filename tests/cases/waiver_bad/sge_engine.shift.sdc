# =====================================================================
# sge_engine.shift.sdc
# Shift waiver of the small faulty netlist
# =====================================================================

create_clock -name eng_clk  -period 10000.0 [get_ports eng_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# Groups as the level's shift constraints name them
set ring_registers [get_cells ring_hold]
set eng_registers  [get_cells {eng_take eng_catch}]
set ring_inputs    [get_pins ring_hold/D]
set eng_inputs     [get_pins {eng_take/D eng_catch/D}]

# The faulty waiver, which also names the latch's data pin
set_max_delay 900.0 -ignore_clock_latency -from $ring_registers -to $eng_inputs
set_false_path -hold -from $ring_registers -to $eng_inputs
