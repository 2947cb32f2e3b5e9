# =====================================================================
# post_route_repair.tcl
# Repair on the routed database before fill
# =====================================================================

# Extracted parasitics show the slew of long wires and the hold of the
# routed clock tree, which the global route's estimates missed by up to
# 1.8 ns and 27 ps. The router repairs, routes again and extracts again
# in rounds, and takes back a round that lost.
unset_dont_use $::env(HOLD_CELLS)

# The chain inputs, the scan enable tree and the test mode tree are
# constant in the functional constraints, so the repair reads no slew on
# them and leaves them alone, while sign-off measures them in every mode.
# All 113 slew misses of sign-off on layout L11 sat on the first two, and
# all 15 of a later layout on one test mode net (0.495 ns). Their case
# analysis is lifted for the repair, and a setup false path from the
# ports keeps their shift budget out of the functional setup repair.
# test_mode has no port delay, so it starts no timed path, and the
# functional clocks still pass the clock muxes. The hold of the chain
# inputs and the enable stays timed, since the enable's routed tree
# missed shift hold at 47 scan enable pins by up to 14 ps when it was
# cut too (layout L12).
set test_ports [get_ports {scan_en scan_in* test_mode}]
unset_case_analysis $test_ports
set_false_path -setup -from $test_ports

# Slew keeps a margin of 30%. It was set when sign-off seemed to read 2.3
# times this tool's slew on long wires, but that reading was taken with
# an extraction that timing did not see. On layout L11 the two agree
# within 2% (364 against 370 ps). Setup runs its rounds for any gain,
# and aims 15 ps beyond zero. With the router's worst setup at +11.6 ps,
# a cpl_ready path came out at -0.6 ps in sign-off (layout L12).
repair_routed_timing -setup_margin 15 -hold_margin 5 -all_gains \
  -design_args {-slew_margin 30 -case_ports} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Shift mode
# In shift every register runs on scan_clk, and the port budgets count
# from its mean arrival over all three trees. The mesh_clk tree reaches
# the fabric input registers about 68 ps after that mean, so they need
# more hold than in function: fr_rsp_valid missed flat shift hold at FF
# by 1.2 ps on layout L15. The shift constraints join as a second mode on
# the extraction of the first repair, and the repair runs again over both
# modes. The first named mode replaces the stage's constraints, so the
# functional ones are read again.
set_mode func
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set test_ports [get_ports {scan_en scan_in* test_mode}]
unset_case_analysis $test_ports
set_false_path -setup -from $test_ports

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
repair_routed_timing -setup_margin 15 -hold_margin 5 -all_gains \
  -design_args {-slew_margin 30 -case_ports} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

unset_path_exceptions -from $test_ports
set_case_analysis 0 $test_ports
set_dont_use $::env(HOLD_CELLS)
