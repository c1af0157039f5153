set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS BY BANK
# Each bank holds two address halves: the one for addresses 0 to 255 goes south, 256 to 511
# north. A half is one macro, or a stack of MACRO_STACK macros by bits (u_macro_low for the low
# bits, then u_macro_high).
set stack [expr {[info exists ::env(MACRO_STACK)] ? $::env(MACRO_STACK) : 1}]
set stack_gap [expr {[info exists ::env(STACK_GAP)] ? $::env(STACK_GAP) : 0}]
set macros {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_bank\[([0-5])\]\.u_bank\.[^.]*?([01])[^.]*\.u_macro(_low|_high)?$} $name -> bank half part]} {
    utl::error FLW 901 "macro [$inst getName] does not name its bank and half"
  }
  set level [lsearch -exact {"" _low _high} $part]
  set level [expr {$level == 2 ? 1 : 0}]
  dict set macros $bank $half $level $inst
  incr count
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
}
if {[dict size $macros] != 6 || $count != 12 * $stack} {
  utl::error FLW 902 "expected six banks of two halves of $stack macros, found $count macros"
}

# COLUMNS
# Banks pair face to face around a pin channel (B0|B1, B2|B3, B4|B5), and the pairs stand back
# to back with a small gap for the grid. The west and east regions take what is left.
set pin_channel $::env(PIN_CHANNEL)
set pair_gap $::env(PAIR_GAP)
set pair_width [expr {2 * $macro_width + $pin_channel}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set side_region [expr {($core_right - $core_left - 3 * $pair_width - 2 * $pair_gap) / 2}]
set side_region [expr {floor($side_region / $site_width) * $site_width}]
set side_floor [expr {[info exists ::env(SIDE_REGION_MIN)] ? $::env(SIDE_REGION_MIN) : 20}]
if {$side_region < $side_floor} {
  utl::error FLW 903 "the west and east regions are only $side_region um wide"
}

# PLACEMENT
# The pins lie on the macro's west face in R0, with address and control at its top, so the
# west column of a pair is mirrored about y and the north row about x. The macros of a stack
# share the orientation, the low bits' macro against the core edge, each next one STACK_GAP
# further in.
set orientations {0 {0 MY 1 R180} 1 {0 R0 1 MX}}
set stack_pitch [expr {$macro_height + $stack_gap}]
dict for {bank halves} $macros {
  set pair [expr {$bank / 2}]
  set column [expr {$bank % 2}]
  set x [expr {$core_left + $side_region + $pair * ($pair_width + $pair_gap) + $column * ($macro_width + $pin_channel)}]
  dict for {half levels} $halves {
    dict for {level inst} $levels {
      set y [expr {$half == 0 ? $core_bottom + $level * $stack_pitch : $core_top - $macro_height - $level * $stack_pitch}]
      set orientation [dict get $orientations $column $half]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
    }
  }
}

# LEGALITY
# Every macro must lie inside the core, on the manufacturing grid, and clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 904 "macro [$inst getName] leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    utl::error FLW 905 "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      utl::error FLW 906 "macro [$inst getName] overlaps another macro"
    }
  }
  lappend placed $box
}
