# =====================================================================
# write_mode_sdc.tcl
# Constraints of one mode as applied to a routed stage
# =====================================================================

set results $::env(RESULTS_DIR)

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(SDC_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/$::env(SDC_STAGE).spef

# Every port budget is taken at the register nearest the mean arrival of
# its clock, and the file written names that register, so it needs no
# helper when it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

write_sdc $::env(SDC_OUT)
