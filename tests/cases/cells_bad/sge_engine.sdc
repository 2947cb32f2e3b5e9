# =====================================================================
# sge_engine.sdc
# Clock of the small faulty netlist
# =====================================================================

create_clock -name eng_clk -period 943.4 [get_ports eng_clk]
