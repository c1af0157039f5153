# RESERVED M7 TRACKS IN AN ECO ROUTE
# Every RESERVED_TRACK_STEP-th M7 track from the west belongs to the chip's through-routes, and
# A0's floorplan covers each with a routing obstruction (flow/through_tracks.tcl). A0's routed
# database keeps those obstructions (only its final DEF leaves them out), so an ECO route that
# starts from it holds them. This is checked here, track by track from the layer's track grid,
# before the route starts: where the database holds none, A0's own script places them by the
# same rule; where it holds some but not all, the ECO stops. The obstructions stay in the saved
# database, as they do in A0's final one.
set reserved_block [ord::get_db_block]
set reserved_layer [[ord::get_db_tech] findLayer M7]
set reserved_die [$reserved_block getDieArea]
set reserved_half [expr {[$reserved_layer getWidth] / 2}]
set reserved_tracks {}
set reserved_index 0
foreach x [[$reserved_block findTrackGrid $reserved_layer] getGridX] {
  if {$reserved_index % $::env(RESERVED_TRACK_STEP) == 0} {
    lappend reserved_tracks $x
  }
  incr reserved_index
}
proc reserved_held {} {
  upvar #0 reserved_block block reserved_die die reserved_half half reserved_tracks tracks
  set held {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set held [list [$box xMin] [$box xMax]] 1
  }
  set count 0
  foreach x $tracks {
    if {[dict exists $held [list [expr {$x - $half}] [expr {$x + $half}]]]} {
      incr count
    }
  }
  return $count
}
set reserved_count [reserved_held]
if {$reserved_count == 0} {
  source [file join [file dirname [info script]] .. flow through_tracks.tcl]
  set reserved_count [reserved_held]
}
if {$reserved_count != [llength $reserved_tracks]} {
  utl::error FLW 984 "$reserved_count of [llength $reserved_tracks] reserved M7 tracks carry an obstruction"
}
utl::info FLW 968 "reserved M7 tracks: $reserved_count of $reserved_index tracks, each under an obstruction for the route"
