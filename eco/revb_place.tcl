read_db $::env(A0_ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# NEW CELLS
# Revision B builds each change from new library cells. A1's change-1 script finds the count's
# readers and asks for a gate of a kind near a place; here that gate is a new cell of the kind's
# master, put at the place and legalized below. Every spare of A0 stays free.
set touched {}
set used {}
set added {}

array set kind_master {
  nand2 NAND2x2_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
}

proc register {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan-enable and clock nets are dont_touch, which also bars new connections, so the flag is
# lifted for the edit and set again after it.
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    lappend touched $old
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  lappend touched $net
}

proc new_cell {master_name name x y} {
  global block added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "cannot create $name"
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# The change scripts name their nets a1_*. Revision B's nets are named revb_*, and each new
# gate after its output net with _gate added, since a netlist may not give a cell and a net the
# same name.
proc spare_gate {kind x y output inputs} {
  global block used kind_master
  regsub {^a1_} $output revb_ name
  if {$kind eq "ao22" && [llength [dict keys $inputs]] != 4} {
    utl::error FLW 991 "$name: an AO22 copy needs all four inputs, since a new cell has no tie net"
  }
  set gate [new_cell $kind_master($kind) ${name}_gate $x $y]
  set net [odb::dbNet_create $block $name]
  move_pin [$gate findITerm Y] $net
  dict for {pin input} $inputs {
    move_pin [$gate findITerm $pin] $input
  }
  lappend used ${name}_gate
  return $net
}

# CHANGES
source [file join [file dirname [info script]] a1_change1.tcl]
utl::info FLW 961 "change1: [llength $used] new cells: [lsort $used]"
set used {}
source [file join [file dirname [info script]] revb_change2.tcl]
utl::info FLW 961 "change2: [llength $used] new cells: [lsort $used]"

# FILLERS OUT
# The routed A0 database is filled. Every filler comes out for the legalization, and each one that
# no new cell overlaps goes back afterwards under its own name and place.
set fill_masters $::env(FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 992 "[llength $fillers] fillers taken out"

# LEGALIZATION
# Every cell of A0 is locked, so that only the new cells move.
set statuses {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set wanted {}
foreach inst $added {
  lappend wanted $inst {*}[$inst getLocation]
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set farthest 0
foreach {inst x y} $wanted {
  lassign [$inst getLocation] nx ny
  set farthest [expr {max($farthest, abs($nx - $x) + abs($ny - $y))}]
}
utl::info FLW 993 [format "%d new cells legalized, at most %.2f um from their places" \
  [llength $added] [expr {$farthest / double($dbu)}]]

# FILLERS BACK
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed {}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
utl::info FLW 994 "$restored fillers put back, [llength $removed] under new cells removed: [lsort $removed]"

# FILL
# What is left of the removed fillers' sites is filled again under new names.
filler_placement -prefix REVB_FILLER_ $fill_masters
global_connect
check_placement -verbose

set refilled 0
foreach inst [$block getInsts] {
  if {[string match REVB_FILLER_* [$inst getName]]} {
    incr refilled
  }
}
utl::info FLW 995 "[llength $added] cells added, $refilled new fillers, [llength $removed] fillers removed"

# RECORDS
# The route stage reroutes the nets whose pins changed, and the layer comparison and the frozen
# check read the new and removed cells.
set file [open $::env(REVB_REPORTS)/touched_nets.txt w]
foreach net [lsort -unique $touched] {
  puts $file [$net getName]
}
close $file
set file [open $::env(REVB_REPORTS)/removed_fillers.txt w]
puts $file [join [lsort $removed] \n]
close $file

write_db $::env(REVB_PLACE_ODB)
