# =====================================================================
# pdn.tcl
# Engine partition power grid
# =====================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Rails and straps
# ---------------------------------------------------------------------
# The M5 straps are the partition's supply pins. They meet the M2 rails
# in via stacks; an M3 strap under an M5 strap would need an M4 run along
# its whole length, against M4's horizontal direction.
define_pdn_grid -name partition -voltage_domains CORE -pins M5

add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
