# =====================================================================
# post_floorplan.tcl
# Scan flops and memory clock drivers after the floorplan
# =====================================================================

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/../alee_sge/clock_drivers.tcl
