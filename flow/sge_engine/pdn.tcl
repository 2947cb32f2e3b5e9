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
# M3 straps sit under every second M5 strap, so that the stacked vias
# land where both run. The M5 straps are the partition's supply pins.
define_pdn_grid -name partition -voltage_domains CORE -pins M5

add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M3 -width 0.09  -spacing 0.072 -pitch 5.4  -offset 1.515
add_pdn_stripe -grid partition -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M3}
add_pdn_connect -grid partition -layers {M3 M5}
