set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set via_m6_m7 [$tech findVia VIA67]
set via_m7_m8 [$tech findVia VIA78]

# FREE M7 TRACKS
set tracks [[$block findTrackGrid $m7] getGridX]
set free_tracks {}
set index 0
foreach x $tracks {
  if {$index % $::env(RESERVED_TRACK_STEP) != 0} {
    lappend free_tracks $x
  }
  incr index
}

# M6 TO M8 STACKS
# One V6 and one V7 cut on a free M7 track, with an M7 landing long enough for the
# minimum area rule. Wider stacks would spread over the reserved tracks.
set pad_half_width [expr {[$m7 getWidth] / 2}]
set pad_half_length [expr {round(0.040 * $dbu)}]
set step [expr {round($::env(POWER_STACK_PITCH) * $dbu)}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {M6 {} M8 {}}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M6 M8} || [$box getDX] < [$box getDY]} continue
      dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach lower [dict get $straps M6] {
    lassign $lower x_min y_min x_max y_max
    set y [expr {($y_min + $y_max) / 2}]
    set upper [lsearch -inline -index 1 -exact [dict get $straps M8] $y_min]
    if {$upper eq ""} continue
    set x_min [expr {max($x_min, [lindex $upper 0])}]
    set x_max [expr {min($x_max, [lindex $upper 2])}]
    set next [expr {$x_min + $step / 2}]
    foreach x $free_tracks {
      if {$x < $next} continue
      if {$x > $x_max - $step / 4} break
      odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$y - $pad_half_length}] \
        [expr {$x + $pad_half_width}] [expr {$y + $pad_half_length}] STRIPE
      odb::dbSBox_create $swire $via_m6_m7 $x $y STRIPE
      odb::dbSBox_create $swire $via_m7_m8 $x $y STRIPE
      incr stacks
      set next [expr {$x + $step}]
    }
  }
}
utl::info FLW 911 "placed $stacks M6 to M8 stacks"

# SUPPLY CHECK
# Every shape of each supply must connect to its M9 pins. The platform gives M8 and M9 no
# resistance, which the checker needs, so the extraction rules' values are set first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
