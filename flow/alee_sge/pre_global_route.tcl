# =====================================================================
# pre_global_route.tcl
# Net names and routing capacity before the global route
# =====================================================================

source [file join [file dirname [info script]] port_net_names.tcl]

# ---------------------------------------------------------------------
# Spine edge capacity
# ---------------------------------------------------------------------
# The buses that cross the partitions on M6 and M7 come down to the
# spine over the north edge of the south row. Over u_engine_3 and
# u_engine_5, beside the partitions' write B and chain pins, those
# descents crowded M7 so that detailed routing stopped at 60 shorts
# (layout L21), so the global route gets about a third fewer M6 and M7
# tracks there and spreads them along the edge. The boxes end at the
# row's edge: reaching 10 um into the spine as well, they left the spine
# beside column 2 short of tracks once the fence tracker was added.
# Region adjustments are not kept in the database, so they are set here,
# in the routing stage.
foreach region {{250 116.08 300 130.68} {372 116.08 400 130.68}} {
  foreach layer {M6 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.35
  }
}
