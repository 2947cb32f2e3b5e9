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

# The enable's tree gets slew repair and the shift paths hold repair with
# the enable free. Setup stays with the functional paths, since the
# enable's own budget is a shift budget.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

set_dont_use $::env(HOLD_CELLS)
