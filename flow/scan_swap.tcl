set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# FLOPS TO SCAN FLOPS
# The scan twin of each DFFHQN is the SDFH of the same drive and Vt, with the same CLK, D and QN.
# Each instance is made anew under its own name, because the twin has two more pins. SI takes
# the D net until the chains are stitched after the first placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}
foreach item $flops {
  lassign $item inst twin_name
  set name [$inst getName]
  $inst setDoNotTouch 0
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_en
}
utl::info FLW 920 "replaced [llength $flops] flops by scan flops"
