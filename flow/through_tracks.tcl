set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# RESERVED M7 TRACKS
# Every third M7 track, counted from the first one in the west, belongs to the chip's
# through-routes. An obstruction on each keeps signal wires and vias off it.
set grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % $::env(RESERVED_TRACK_STEP) == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 910 "reserved $reserved of $index M7 tracks"
