set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set out $::env(OUT)
set passed 0
set failed 0

proc check {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc some {items} {
  if {![llength $items]} {
    return ""
  }
  set more [expr {[llength $items] > 4 ? " and [expr {[llength $items] - 4}] more" : ""}]
  return " ([join [lrange $items 0 3] {, }]$more)"
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# The abstract is the only macro read, since the kit's cells and memories are not needed here.
set masters [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]]
if {[llength $masters] != 1} {
  puts "FAIL abstract: [llength $masters] macros in $::env(LEF), one expected"
  exit 1
}
set master [lindex $masters 0]
set width [$master getWidth]
set height [$master getHeight]

# TOP DESIGN
# The block sits in a die with a margin of about 8 um on each side. The margin is a whole number
# of reserved-track strides and of each pin layer's pitch, so the top's tracks fall on the
# block's. With 5 um the global router took the westmost crossing net through the margin on M5.
set m7 [$tech findLayer M7]
set unit [expr {[$m7 getPitch] * $::env(RESERVED_TRACK_STEP)}]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend pins [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set unit [expr {$unit * [$layer getPitch] / [gcd $unit [$layer getPitch]]}]
    }
  }
}
set margin [expr {int(ceil(8.0 * $dbu / $unit)) * $unit}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

# Each block pin is wired to a top pin of its shape on the die edge across the margin.
set top_pins {}
set nets {}
set index 0
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1
  if {$x0 <= 0} {
    set box [list 0 [expr {$y0 + $margin}] [expr {$x1 - $x0}] [expr {$y1 + $margin}]]
  } elseif {$x1 >= $width} {
    set box [list [expr {$die_width - ($x1 - $x0)}] [expr {$y0 + $margin}] $die_width [expr {$y1 + $margin}]]
  } elseif {$y0 <= 0} {
    set box [list [expr {$x0 + $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 - $y0}]]
  } elseif {$y1 >= $height} {
    set box [list [expr {$x0 + $margin}] [expr {$die_height - ($y1 - $y0)}] [expr {$x1 + $margin}] $die_height]
  } else {
    puts "FAIL abstract: pin $name off the block edge"
    exit 1
  }
  lappend top_pins [list pin_$index $layer $box]
  lappend nets [list net_$index "( PIN pin_$index ) ( block $name )"]
  incr index
}

set def [open $out/abstract_access.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN abstract_access ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $def "COMPONENTS 1 ;\n- block [$master getName] + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $def "PINS [llength $top_pins] ;"
foreach pin $top_pins {
  lassign $pin name layer box
  lassign $box x0 y0 x1 y1
  puts $def "- $name + NET [string map {pin net} $name] + DIRECTION INPUT + USE SIGNAL"
  puts $def "  + LAYER $layer ( 0 0 ) ( [expr {$x1 - $x0}] [expr {$y1 - $y0}] ) + FIXED ( $x0 $y0 ) N ;"
}
puts $def "END PINS\nNETS [llength $nets] ;"
foreach net $nets {
  puts $def "- [join $net] ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $out/abstract_access.def
source $platform/openRoad/make_tracks.tcl

# RESERVED TRACK NETS
# Eight nets cross the block from south to north on reserved M7 tracks, the first, the last and
# six between. Each runs between two M7 pins of the layer's width and minimum area.
set block [ord::get_db_block]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$x >= $margin && $x <= $margin + $width} {
    if {$index % $::env(RESERVED_TRACK_STEP) == 0} {
      lappend reserved $x
    }
    incr index
  }
}
set crossing {}
for {set part 0} {$part <= 7} {incr part} {
  lappend crossing [lindex $reserved [expr {$part * ([llength $reserved] - 1) / 7}]]
}
set half [expr {[$m7 getWidth] / 2}]
set stub [expr {int(ceil([$m7 getArea] / [$m7 getWidth] / 4)) * 4}]
foreach x $crossing {
  set net [odb::dbNet_create $block cross_$x]
  foreach {y0 y1} [list 0 $stub [expr {$die_height - $stub}] $die_height] {
    set bpin [odb::dbBPin_create [odb::dbBTerm_create $net cross_${x}_$y0]]
    odb::dbBox_create $bpin $m7 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
    $bpin setPlacementStatus FIRM
  }
}

# ROUTE
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7
pin_access
global_route -guide_file $out/abstract_access.guide
detailed_route -output_drc $out/abstract_access_drc.rpt -verbose 0
write_def $out/abstract_access_routed.def

# CHECKS
set missed {}
foreach iterm [[$block findInst block] getITerms] {
  if {[$iterm getNet] ne "NULL" && [llength [$iterm getPrefAccessPoints]] == 0} {
    lappend missed [[$iterm getMTerm] getName]
  }
}
check "pin access" [expr {[llength $missed] == 0}] \
  "[llength $pins] block pins wired, [llength $missed] without an access point[some $missed]"

set violations 0
if {[file exists $out/abstract_access_drc.rpt]} {
  set report [open $out/abstract_access_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set open {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
check "routes to the pins" [expr {$violations == 0 && [llength $open] == 0}] \
  "[llength [$block getNets]] nets, [llength $open] without a wire[some $open], $violations violations"

# Each crossing net must hold its reserved track over the whole block on M7.
set astray {}
foreach x $crossing {
  set net [$block findNet cross_$x]
  set spans {}
  if {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] px py
        if {$last ne "" && [[$decoder getLayer] getName] eq "M7"} {
          lassign $last lx ly
          if {$lx == $x && $px == $x} {
            lappend spans [list [expr {min($ly, $py)}] [expr {max($ly, $py)}]]
          }
        }
        set last [list $px $py]
      } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set last ""
      }
    }
  }
  set reach $margin
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 <= $reach} {
      set reach [expr {max($reach, $y1)}]
    }
  }
  if {$reach < $margin + $height} {
    lappend astray "x = [microns [expr {$x - $margin}]] held to y = [microns [expr {$reach - $margin}]]"
  }
}
check "routes along reserved M7 tracks" [expr {[llength $astray] == 0}] \
  "[llength $crossing] nets across the block, [llength $astray] off their track[some $astray]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
