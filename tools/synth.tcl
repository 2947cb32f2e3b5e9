# =====================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# =====================================================================

# Settings come from the environment, set by tools.mk
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set rtl_files  $::env(SYNTH_FILES)
set std_libs   $::env(SYNTH_STD_LIBS)
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# Standard cells first, since the first file sets the units
read_liberty {*}$std_libs
if {[llength $macro_libs]} {
  read_liberty {*}$macro_libs
}

# Cells the layout also bars, plus the flops without a scan twin
# (DFFHQx4 and DFFLQx4 have Q, the scan flops only QN)
set_dont_use $::env(SYNTH_DONT_USE)

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files

# Registers pair by name with the RTL, for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 5 > $out_dir/checks.rpt

write_netlist $out_dir/netlist.v
