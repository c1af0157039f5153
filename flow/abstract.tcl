set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(DEF)

# ABSTRACT
# Pins and the supply straps on M8 and M9 are written as drawn. M1 to M6 are obstructed over
# the whole die, and M7 everywhere but the reserved tracks, which stay free for the chip's
# through-routes. Shapes as drawn would make the abstract about 80 MB.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set drawn $::env(LEF).drawn
write_abstract_lef -bloat_factor 0 $drawn

set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set edges [list [$die xMin]]
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $::env(RESERVED_TRACK_STEP) == 0} {
    lappend edges [expr {$x - $half_width}] [expr {$x + $half_width}]
  }
  incr index
}
lappend edges [$die xMax]

proc microns {value} {
  upvar dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set die_rect "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set covered {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend covered "    LAYER $layer ;" "      RECT $die_rect ;"
}
lappend covered "    LAYER M7 ;"
foreach {west east} $edges {
  if {$east > $west} {
    lappend covered "      RECT [microns $west] [microns [$die yMin]] [microns $east] [microns [$die yMax]] ;"
  }
}

# The drawn obstructions are kept for M8 and M9 alone.
set in [open $drawn]
set out [open $::env(LEF) w]
set section ""
set keep 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
    puts $out $line
    puts $out [join $covered \n]
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^\s*END\s*$} $line]} {
      set section ""
      puts $out $line
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {M8 M9}}]
      if {$keep} {
        puts $out $line
      }
    } elseif {$keep} {
      puts $out $line
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $drawn
