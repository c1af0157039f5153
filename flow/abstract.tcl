set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(DEF)

# DRAWN SHAPES
# Pins and the supply straps on M8 and M9 are written as drawn. Below M7 the die is obstructed
# but for a cut-out at each pin, and M7 everywhere but the reserved tracks, which stay free for
# the chip's through-routes. Every drawn shape would make the abstract about 80 MB, so the full
# abstract is written first and only the straps, the M7 shapes and the shapes near the pins are
# read back from it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_size [expr {max([$die dx], [$die dy])}]
set drawn $::env(LEF).drawn
write_abstract_lef -bloat_factor 0 $drawn

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_line {box} {
  return "      RECT [join [lmap value $box {microns $value}]] ;"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# 1 um bins for the neighbour search
proc bins {layer box} {
  upvar #0 dbu dbu
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {$x0 / $dbu}]} {$i <= $x1 / $dbu} {incr i} {
    for {set j [expr {$y0 / $dbu}]} {$j <= $y1 / $dbu} {incr j} {
      lappend keys $layer,$i,$j
    }
  }
  return $keys
}

proc swap {box} {
  lassign $box x0 y0 x1 y1
  return [list $y0 $x0 $y1 $x1]
}

# Free rectangles of area around the holes, slab by slab
proc slabs {area holes} {
  lassign $area left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set open [dict create]
  set boxes {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $hx1 >= $x1} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    set next [dict create]
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $x0}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend boxes [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend boxes [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $boxes
}

# Slabs across the axis with fewer hole edges, so that each notch along a die edge costs about
# one rectangle.
proc uncovered {area holes} {
  set xs [lsort -unique [concat {*}[lmap hole $holes {list [lindex $hole 0] [lindex $hole 2]}]]]
  set ys [lsort -unique [concat {*}[lmap hole $holes {list [lindex $hole 1] [lindex $hole 3]}]]]
  if {[llength $xs] <= [llength $ys]} {
    return [slabs $area $holes]
  }
  return [lmap box [slabs [swap $area] [lmap hole $holes {swap $hole}]] {swap $box}]
}

# PIN CUT-OUTS
# Each signal pin is cut out of its layer's obstruction with the spacing that the layer's table
# asks next to a die-wide shape over the pin's length, and the cut-out runs on to the die edge.
set pin_shapes [dict create]
set cutouts [dict create]
set cutout_bins [dict create]
set zone 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set clearance [$layer getSpacing $die_size [expr {max([$box getDX], [$box getDY])}]]
      lassign $shape x0 y0 x1 y1
      set cutout [list [expr {max([$die xMin], $x0 - $clearance)}] [expr {max([$die yMin], $y0 - $clearance)}] \
        [expr {min([$die xMax], $x1 + $clearance)}] [expr {min([$die yMax], $y1 + $clearance)}]]
      dict lappend pin_shapes $name $shape
      dict lappend cutouts $name $cutout
      foreach key [bins $name $cutout] {
        dict lappend cutout_bins $key $cutout
      }
      lassign $cutout x0 y0 x1 y1
      set zone [expr {max($zone, min($x1 - [$die xMin], [$die xMax] - $x0, $y1 - [$die yMin], [$die yMax] - $y0))}]
    }
  }
}

# RESERVED TRACKS
set m7 [$tech findLayer M7]
set reserved_level [$m7 getRoutingLevel]
set wire [$m7 getWidth]
set track_length [$die dy]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $::env(RESERVED_TRACK_STEP) == 0} {
    lappend reserved $x
  }
  incr index
}

proc band_edges {reserved widths} {
  upvar #0 die die m7 m7 wire wire track_length track_length
  set edges {}
  set west [$die xMin]
  set west_track ""
  foreach east_track [concat $reserved [list ""]] width $widths {
    set rule [expr {max($width, $wire)}]
    set gap [expr {$wire / 2 + [$m7 getSpacing $rule $track_length]}]
    if {$west_track ne ""} {
      set west [expr {$west_track + $gap}]
    }
    set east [expr {$east_track eq "" ? [$die xMax] : $east_track - $gap}]
    lappend edges [list $west $east]
    set west_track $east_track
  }
  return $edges
}

set band_widths [lrepeat [expr {[llength $reserved] + 1}] $wire]
set bands [band_edges $reserved $band_widths]
set band_wests [lmap band $bands {lindex $band 0}]

# READ BACK
set levels [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
  }
}
set head {}
set straps {}
set tail {}
set m7_shapes {}
set near_pins {}
set section head
set keep 0
set in [open $drawn]
while {[gets $in line] >= 0} {
  if {$section eq "head"} {
    lappend head $line
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    }
    continue
  }
  if {$section eq "tail"} {
    lappend tail $line
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set section tail
    lappend tail $line
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set level [expr {[dict exists $levels $layer] ? [dict get $levels $layer] : 0}]
    set keep [expr {$level > $reserved_level}]
    if {$keep} {
      lappend straps $line
    }
    continue
  }
  if {$keep} {
    lappend straps $line
    continue
  }
  if {$layer ne "M7" && ![dict exists $pin_shapes $layer]} {
    continue
  }
  if {[string match *POLYGON* $line]} {
    error "abstract: polygon on $layer in the drawn shapes, which are read as rectangles"
  }
  if {[scan $line " RECT %f %f %f %f" x0 y0 x1 y1] != 4} {
    continue
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  if {$layer eq "M7"} {
    lappend m7_shapes $box
    if {![dict exists $pin_shapes M7]} {
      continue
    }
  }
  lassign $box x0 y0 x1 y1
  if {$x0 >= [$die xMin] + $zone && $x1 <= [$die xMax] - $zone && $y0 >= [$die yMin] + $zone && $y1 <= [$die yMax] - $zone} {
    continue
  }
  set near 0
  foreach key [bins $layer $box] {
    if {[dict exists $cutout_bins $key]} {
      foreach cutout [dict get $cutout_bins $key] {
        set near [expr {$near || [overlaps $box $cutout]}]
      }
    }
  }
  if {$near} {
    lappend near_pins [list $layer $box]
  }
}
close $in
file delete $drawn

# M7
# Each band between reserved tracks takes the width of its widest drawn shape as its design-rule
# width, at least the layer's width, and keeps the spacing that width asks from a wire on the
# track. A drawn M7 shape outside every band is written as it is, so that the views check sees it.
foreach box $m7_shapes {
  lassign $box x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set first [expr {max(0, [lsearch -integer -sorted -bisect $band_wests $x0])}]
  for {set band $first} {$band < [llength $bands] && [lindex $bands $band 0] < $x1} {incr band} {
    if {[lindex $bands $band 1] > $x0} {
      lset band_widths $band [expr {max([lindex $band_widths $band], $width)}]
    }
  }
}
set bands [band_edges $reserved $band_widths]
set band_wests [lmap band $bands {lindex $band 0}]
set m7_cutouts [expr {[dict exists $cutouts M7] ? [dict get $cutouts M7] : {}}]
set m7_groups [dict create]
foreach band $bands width $band_widths {
  lassign $band west east
  if {$east > $west} {
    set area [list $west [$die yMin] $east [$die yMax]]
    set holes {}
    foreach cutout $m7_cutouts {
      if {[overlaps $area $cutout]} {
        lappend holes $cutout
      }
    }
    dict lappend m7_groups $width {*}[uncovered $area $holes]
  }
}
set m7_loose {}
foreach box $m7_shapes {
  lassign $box x0 y0 x1 y1
  set band [lsearch -integer -sorted -bisect $band_wests $x0]
  set cut [lsearch -exact [lmap cutout $m7_cutouts {overlaps $box $cutout}] 1]
  if {($band < 0 || [lindex $bands $band 1] < $x1) && $cut < 0} {
    lappend m7_loose $box
  }
}

# PIN LAYERS
# Drawn shapes in a cut-out are the pin's own wires where they touch a pin, directly or through
# other such shapes, and stay open. Any other net's shape there is put back as drawn.
set near_bins [dict create]
set index 0
foreach item $near_pins {
  foreach key [bins {*}$item] {
    dict lappend near_bins $key $index
  }
  incr index
}
set own {}
dict for {layer shapes} $pin_shapes {
  foreach shape $shapes {
    foreach key [bins $layer $shape] {
      if {[dict exists $near_bins $key]} {
        foreach index [dict get $near_bins $key] {
          if {[touches $shape [lindex $near_pins $index 1]]} {
            lappend own $index
          }
        }
      }
    }
  }
}
set own [lsort -integer -unique $own]
set queue $own
while {[llength $queue]} {
  set queue [lassign $queue index]
  lassign [lindex $near_pins $index] layer box
  foreach key [bins $layer $box] {
    foreach other [dict get $near_bins $key] {
      if {[lsearch -sorted -integer $own $other] < 0 && [touches $box [lindex $near_pins $other 1]]} {
        set own [lsort -integer [concat $own $other]]
        lappend queue $other
      }
    }
  }
}
set put_back [dict create]
set index 0
foreach item $near_pins {
  if {[lsearch -sorted -integer $own $index] < 0} {
    dict lappend put_back {*}$item
  }
  incr index
}

# WRITE
set obstructions {}
dict for {name level} $levels {
  if {$level < 1 || $level >= $reserved_level} {
    continue
  }
  lappend obstructions "    LAYER $name ;"
  if {[dict exists $cutouts $name]} {
    set boxes [uncovered $die_box [dict get $cutouts $name]]
    if {[dict exists $put_back $name]} {
      lappend boxes {*}[dict get $put_back $name]
    }
  } else {
    set boxes [list $die_box]
  }
  foreach box $boxes {
    lappend obstructions [rect_line $box]
  }
}
dict for {width boxes} $m7_groups {
  lappend obstructions "    LAYER M7 DESIGNRULEWIDTH [microns $width] ;"
  foreach box $boxes {
    lappend obstructions [rect_line $box]
  }
}
if {[dict exists $put_back M7]} {
  lappend m7_loose {*}[dict get $put_back M7]
}
if {[llength $m7_loose]} {
  lappend obstructions "    LAYER M7 ;"
  foreach box $m7_loose {
    lappend obstructions [rect_line $box]
  }
}

set out [open $::env(LEF) w]
puts $out [join [concat $head $obstructions $straps $tail] \n]
close $out

# SUMMARY
set counts [dict create]
foreach line $obstructions {
  if {[regexp {LAYER (\S+)} $line -> layer]} {
    dict incr counts $layer 0
  } else {
    dict incr counts $layer
  }
}
puts "obstructions by layer: $counts"
puts "shapes put back in pin cut-outs: [llength [concat {*}[dict values $put_back]]], drawn M7 shapes off the bands:\
  [llength $m7_loose], band design-rule widths: [lmap width [lsort -unique $band_widths] {microns $width}] um"
