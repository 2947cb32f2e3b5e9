# =====================================================================
# pre_place.tcl
# Fixed registers and regions before global placement
# =====================================================================

source $::env(FLOW_SCRIPTS)/../alee_sge/spine_registers.tcl
source $::env(FLOW_SCRIPTS)/../alee_sge/port_regions.tcl
