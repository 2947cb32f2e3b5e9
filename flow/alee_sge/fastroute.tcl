# =====================================================================
# fastroute.tcl
# Top global routing layers and capacity
# =====================================================================

# M6 and M7 cross the partitions, whose abstracts block M1 to M5 only,
# and carry nothing there but the grid's straps, which the router takes
# off as obstructions. They keep 90% of their tracks so that the wide
# buses and the pass-through move off the spine; the cell layers keep
# the platform's 75% for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
