# =====================================================================
# scan_swap.tcl
# Plain flops swapped for their scan twins
# =====================================================================

# The platform's scan_replace crashes on ASAP7, so each flop is rebuilt
# here: a scan flop of the same drive and Vt takes its name and nets,
# with SE on scan_en. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
set scan_en_net  [$scan_en_term getNet]
if {$scan_en_net == "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^DFF} $master_name]} { lappend kept $master_name }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]

  # Nets of the plain flop
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # The scan flop takes over the name
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops"
foreach master [lsort -unique $kept] {
  puts "scan_swap: kept [llength [lsearch -all $kept $master]] $master without a scan twin"
}
