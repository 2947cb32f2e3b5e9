# =====================================================================
# post_route_repair.tcl
# Repair on the routed database before fill
# =====================================================================

# Extracted parasitics show the slew of long wires and the hold of the
# routed clock tree, which the global route's estimates missed by up to
# 1.8 ns and 27 ps. The router repairs, routes again and extracts again
# in rounds, and takes back a round that lost.
unset_dont_use $::env(HOLD_CELLS)

# Slew gets a margin for the difference between this extraction and
# sign-off's, which left 62 pins over the limit where this one saw 5.
# Setup repair runs its rounds for any gain, since the broadcasts to the
# far partitions missed by 171 ps and the rounds stopped short.
repair_routed_timing -setup_margin 10 -hold_margin 5 -all_gains \
  -design_args {-slew_margin 15} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

set_dont_use $::env(HOLD_CELLS)
