# =====================================================================
# pdn.tcl
# Top power grid
# =====================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
# Rails and M5 straps feed the top's own cells; M6 and M7 straps cross
# the whole die. The M7 straps carry the block's supply pins, segments
# at a regular pitch drawn after the grid, which stand for the chip
# grid's connections. The straps themselves are no pins, since a
# whole-strap pin made every M7 strap an ideal source.
#
# The M5 straps come every 5.4 um. At 10.8 um the rails between them
# dropped 20 to 28 mV in the spine and the band (layout L11), against
# 12.6 mV for the top's 2% share of the 0.63 V rail.
#
# The register files are 8.36 um wide, so the core's M5 straps cross
# their M4 pins once at most. A second M5 set, a pair every 1.08 um from
# x = 3.06 to 26.4 um, crosses each register file seven or eight times
# per net and takes its pins up to M6. Where a pair falls on a core
# strap of the other net, the grid keeps the core strap. The set
# stops east of the two register file columns, so the rest of the band
# and the spine keep the core straps alone. The band's extra M6
# pairs are drawn after the grid.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.42  -pitch 1.08 -offset 2.04 -number_of_straps 22
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 3.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------
# Partitions and memories
# ---------------------------------------------------------------------
# The partitions' supply pins are their M5 straps, reached from M6; the
# memories' are on M4, reached from M5.
define_pdn_grid -name partitions -macro -cells sge_engine -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid partitions -layers {M5 M6}

define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}
