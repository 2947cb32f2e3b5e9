# =====================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# =====================================================================

# Port budgets count from the mean arrival at the registers, which the
# constraints can only find once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The delay cells are barred for every other use
unset_dont_use $::env(HOLD_CELLS)

repair_timing_helper

# The test inputs' nets (the enable's tree, the chain inputs and the
# test mode select) get slew and load repair with their case analysis
# lifted, since sign-off measures them in every mode. The shift paths get
# hold repair with the enable free. Setup stays with the functional paths,
# since the enable's own budget is a shift budget. The partition keeps
# margins for the wires that routing adds; the top cuts long wires
# instead, since its margins stay with the later repairs.
set test_inputs [get_ports {scan_en scan_in* test_mode}]
unset_case_analysis $test_inputs
repair_design -case_ports {*}$::env(TEST_REPAIR_ARGS)
set_case_analysis 0 [get_ports {test_mode scan_in*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

set_dont_use $::env(HOLD_CELLS)
