# =====================================================================
# post_route_repair.tcl
# Repair on the routed database before fill
# =====================================================================

# Extracted parasitics show the slew of long wires and the hold of the
# routed clock tree, which the global route's estimates missed by up to
# 1.8 ns and 27 ps. The router repairs, routes again and extracts again
# in rounds, and takes back a round that lost.
unset_dont_use $::env(HOLD_CELLS)

# The chain inputs and the scan enable tree are constant in the
# functional constraints, so the repair would leave their slew alone,
# and all 113 slew misses of sign-off sat on them. Their case analysis
# is lifted for the repair, and a false path from the ports keeps their
# shift budget out of the functional setup repair.
set test_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $test_ports
set_false_path -from $test_ports

# Slew keeps a margin, because sign-off read up to 2.3 times this tool's
# slew on long wires of the same extraction (489 against 214 ps at a
# repeater 89 um behind a BUFx2). Setup runs its rounds for any gain.
repair_routed_timing -setup_margin 10 -hold_margin 5 -all_gains \
  -design_args {-slew_margin 30 -case_ports} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

unset_path_exceptions -from $test_ports
set_case_analysis 0 $test_ports
set_dont_use $::env(HOLD_CELLS)
