# =====================================================================
# pins.tcl
# Engine partition pins by interface
# =====================================================================

# The data edge is the south edge. North-row copies stand as placed and
# south-row copies are flipped (MX), so this edge always faces the spine.

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_property $port name]
    }
  }
  return $found
}

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]

# ---------------------------------------------------------------------
# Spine edge, west to east
# ---------------------------------------------------------------------
# Broadcasts arrive from the west end of the spine, writes and chains
# leave towards it, so the spans follow the order of the top's stages.
set spine_groups {
  {dsp_* ctx_load_*}                                             0.02  0.21
  {rdb_*}                                                        0.21  0.39
  {eng_clk ring_clk eng_rst_n ring_rst_n test_mode engine_id*}   0.39  0.41
  {wra_*}                                                        0.41  0.625
  {wrb_*}                                                        0.625 0.84
  {ctx_save_* cpl_*}                                             0.84  0.98
}
foreach {patterns start end} $spine_groups {
  set from [expr {$start * $die_width}]
  set to   [expr {$end * $die_width}]
  set_io_pin_constraint -pin_names [ports_matching $patterns] -region [format "bottom:%.2f-%.2f" $from $to]
}

# ---------------------------------------------------------------------
# Side edges
# ---------------------------------------------------------------------
# The ring runs west to east through each partition, and so do the chains
set_io_pin_constraint -pin_names [ports_matching {ring_in_* scan_in* scan_en}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {ring_out_* scan_out*}]       -region right:*

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
