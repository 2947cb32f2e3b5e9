# =====================================================================
# write_views.tcl
# Abstract and timing view of one corner
# =====================================================================

set name    $::env(VIEW_NAME)
set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(VIEW_STAGE).odb

# Extracted parasitics of a routed stage, estimates before routing
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $results/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The arcs count from the clock pins through the built tree, so that the
# level above sees this tree's insertion in its clock-to-output and setup
# figures and in the clock tree path that its own tree balances against.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$corner $results/${name}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$name.lef
}
