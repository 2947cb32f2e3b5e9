# =====================================================================
# write_views.tcl
# Partition abstract and timing view of one corner
# =====================================================================

# One corner a session, because with several loaded the fast view takes
# the slow clock-to-output. The constraints come without the driving
# cell, which would count into every arc of the view.
set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(VIEW_STAGE).odb

# The arcs count from the clock pins through the built tree, so that the
# top sees the partition's insertion in its clock-to-output and setup
# figures and in the clock tree path that its own tree balances against.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics of a routed stage, estimates before routing
set spef $results/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name sge_engine_$corner $results/sge_engine_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/sge_engine.lef
}
