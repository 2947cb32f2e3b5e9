# =====================================================================
# save_picture.tcl
# Layout picture of a placed or routed level
# =====================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
# Display controls apply only through save_image without a window. At
# the top's scale the cells are too small to draw, so the placement
# density is shown instead.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set options [list [list Nets/Signal $wires] [list Nets/Clock $wires] {Nets/Power false} {Nets/Ground false} {{Misc/Scale bar} true}]
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  lappend options {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution [expr {$width / double($pixels)}] {*}$arguments $::env(PICTURE_FILE)
