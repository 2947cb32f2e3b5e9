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

# The enable stays free from here on, so that the shift paths get hold
# repair too; sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# The delay cells are barred for every other use
unset_dont_use $::env(HOLD_CELLS)

repair_timing_helper
detailed_placement
check_placement -verbose

set_dont_use $::env(HOLD_CELLS)
