# =====================================================================
# post_detail_place.tcl
# Top setup repair on the placed design
# =====================================================================

# The top's long paths (the queue's recycled list, the write FIFOs' side
# entries, the fabric inputs) were left at -296 ps on placement's wires
# (layout L15), since the stock flow repairs setup only after the tree.
# They are repaired here with ideal clocks, so that the tree is built on
# a placement that meets setup and the placed timing shows the design.
# The stage's constraints were written before the chains were stitched,
# when the chain outputs' false path found no register, so the project's
# constraints are read again.
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
