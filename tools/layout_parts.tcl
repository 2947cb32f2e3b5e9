# =====================================================================
# layout_parts.tcl
# Router settings kept in the top's database
# =====================================================================

# Sign-off times the layout by tables, without crosstalk or noise. The
# router's own noise cures sharpened the edges of every reset, partition
# input and wire over a partition: 12,342 nets and 13,962 buffers in one
# round on the routed top, after which the route broke in 106,529 places.
set_signoff_parts -noise_cures 0
