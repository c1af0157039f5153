set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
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

proc plain {name} {
  return [string map {\\ {}} $name]
}

# The pieces of a routed wire as {layers x_min x_max}: each path segment on its layer and each
# via with the two layers it joins. dbWire gives Tcl no list of its shapes, so the wire is read
# with the decoder, and each piece is widened by half the wire width of its layer.
proc wire_pieces {wire} {
  upvar #0 tech tech
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set layer [$decoder getLayer]
      set x [lindex [$decoder getPoint] 0]
      set from [expr {$last eq "" ? $x : $last}]
      set half [expr {[$layer getWidth] / 2}]
      lappend pieces [list [$layer getName] [expr {min($from, $x) - $half}] [expr {max($from, $x) + $half}]]
      set last $x
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && $last ne ""} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [$via getTopLayer]
      set half [expr {[$top getWidth] / 2}]
      lappend pieces [list [list [[$via getBottomLayer] getName] [$top getName]] [expr {$last - $half}] [expr {$last + $half}]]
    }
  }
  return $pieces
}

# FLOW SETTINGS
# The settings that carry a target must hold that target's value.
# FLOW_CONFIG lists the layout settings in the order that they are read; a later one holds.
set settings {}
foreach file $::env(FLOW_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
}
# A level with an outline of its own names its targets in its settings; A0's are the defaults.
proc target {key default} {
  upvar #0 settings settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : $default}]
}
set die_target [target TARGET_DIE_WIDTH 265.626]
foreach {key expected} [list \
  DIE_WIDTH $die_target DIE_HEIGHT 189.0 CORE_MARGIN 2.16 RESERVED_TRACK_STEP 3 MAX_ROUTING_LAYER M7 \
  MAIN_SCAN_CHAINS 8 MACRO_KEEPOUT 2 \
] {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  check "setting $key" [expr {$value eq $expected}] "$value, target $expected"
}
set value [expr {[dict exists $settings SPARE_SHARE] ? [dict get $settings SPARE_SHARE] : 0}]
check "setting SPARE_SHARE" [expr {$value >= 0.03}] "$value, target at least 0.03"
set value [expr {[dict exists $settings SPARE_REACH] ? [dict get $settings SPARE_REACH] : 99}]
check "setting SPARE_REACH" [expr {$value <= 20}] "$value um, target at most 20"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set logic_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + $area}]
  }
}
# The final design is read with FINAL=1. Its fill and its missing routing obstructions are not
# faults, so utilization and the obstructions are judged on the placed design alone.
set final [expr {[info exists ::env(FINAL)] && $::env(FINAL)}]
# A0's outline is the frozen one, sized for 48% at the first placement before clock gating took
# the write queues' multiplexers out. More than that would mean that the design has grown. The
# narrow derivative's site gives it 59.3% and an aspect of 1.13.
set die [$block getDieArea]
set utilization_target [target TARGET_UTILIZATION 48]
set aspect_target [target TARGET_ASPECT 1.5]
check "outline" [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round($die_target * $dbu)
  && [$die yMax] == 189000 * $dbu / 1000 && [$core xMin] == 2160 * $dbu / 1000 && [$core yMin] == 2160 * $dbu / 1000}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um, level's die %.3f x 189.000 um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $die_target]
set utilization [expr {100 * $cell_area / $core_area}]
if {$final} {
  puts [format "NOTE utilization: %.1f%% of the core with fill, judged on the placed design" $utilization]
} else {
  check "utilization" [expr {$utilization <= $utilization_target + 1.5}] \
    [format "%.1f%% of the level's core at the first placement, at most %s%% within 1.5" $utilization $utilization_target]
}
set aspect [expr {[$core dx] / double([$core dy])}]
check "aspect" [expr {$aspect >= $aspect_target - 0.2 && $aspect <= $aspect_target + 0.1}] \
  [format "%.2f, the level's target about %s" $aspect $aspect_target]

# MACROS
# Bank b's address half 0 sits in the south row and half 1 in the north row, each a stack of
# MACRO_STACK macros (one, or u_macro_low then u_macro_high), the first flush with the core and
# each next one a macro height and STACK_GAP further in. Columns pair face to face with the pins
# toward the pair's channel: the west column of a pair is MY (south) and R180 (north), the east
# column R0 and MX, every macro of a stack alike.
set stack [target MACRO_STACK 1]
set stack_gap [expr {round([target STACK_GAP 0] * $dbu)}]
set columns {}
set stacks {}
set rows {0 {} 1 {}}
foreach inst $macros {
  set name [plain [$inst getName]]
  if {![regexp {g_bank\[([0-5])\]\.u_bank\.[^.]*?([01])[^.]*\.u_macro(_low|_high)?$} $name -> bank half part]} {
    check "macro name" 0 "$name names no bank"
    continue
  }
  set level [expr {$part eq "_high" ? 1 : 0}]
  set box [$inst getBBox]
  set column [expr {$bank % 2}]
  set expected [dict get {0 {0 MY 1 R180} 1 {0 R0 1 MX}} $column $half]
  set orient [$inst getOrient]
  set offset [expr {$level * ([$box dy] + $stack_gap)}]
  set flush [expr {$half == 0 ? [$box yMin] - [$core yMin] - $offset : [$core yMax] - [$box yMax] - $offset}]
  check "macro B$bank/$half$part" [expr {$orient eq $expected && abs($flush) <= 0.05 * $dbu && [$inst isFixed]}] \
    "orientation $orient (target $expected), [microns $flush] um from its place in the stack"
  dict lappend columns $bank [$box xMin] [$box xMax]
  dict set stacks $bank $half $level $inst
  dict lappend rows $half $box
}
check "macro count" [expr {[llength $macros] == 12 * $stack}] "[llength $macros] macros, target [expr {12 * $stack}]"

# STACKING GAP
# The macros bring no GDS, so the sign-off DRC cannot see the space between the M4 supply
# stripes of two stacked macros. Each stack keeps STACK_GAP between its macros, and the facing
# supply shapes on M4 at least the 0.072 um that M4 asks beside a wire wider than 0.025 um.
proc supply_spans {inst} {
  set spans {}
  set box [$inst getBBox]
  set height [$box dy]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        if {$mirrored} {
          lappend spans [list [expr {[$box yMin] + $height - [$shape yMax]}] [expr {[$box yMin] + $height - [$shape yMin]}]]
        } else {
          lappend spans [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        }
      }
    }
  }
  return $spans
}
if {$stack > 1} {
  set stripe_space [expr {round(0.072 * $dbu)}]
  set pitch [[$tech findLayer M4] getPitch]
  set faults {}
  set closest {}
  dict for {bank halves} $stacks {
    dict for {half levels} $halves {
      if {[dict size $levels] != $stack} {
        lappend faults "B$bank/$half holds [dict size $levels] macros"
        continue
      }
      set lower [dict get $levels 0]
      set upper [dict get $levels 1]
      if {[[$lower getBBox] yMin] > [[$upper getBBox] yMin]} {
        lassign [list $upper $lower] lower upper
      }
      set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
      set same [expr {[[$lower getBBox] xMin] == [[$upper getBBox] xMin] && [$lower getOrient] eq [$upper getOrient]}]
      set top [tcl::mathfunc::max {*}[lmap span [supply_spans $lower] {lindex $span 1}]]
      set bottom [tcl::mathfunc::min {*}[lmap span [supply_spans $upper] {lindex $span 0}]]
      set space [expr {$bottom - $top}]
      lappend closest $space
      if {$gap != $stack_gap || $gap < $pitch || $space < $stripe_space || !$same} {
        lappend faults "B$bank/$half gap [microns $gap] um, stripes [microns $space] um apart"
      }
    }
  }
  set least [expr {[llength $closest] ? [microns [tcl::mathfunc::min {*}$closest]] : "none"}]
  check "stacking gap" [expr {[llength $faults] == 0 && [llength $closest] == 12}] \
    "[llength $closest] stacks, gap target [microns $stack_gap] um, facing M4 supply stripes at least $least um apart (rule 0.072), [llength $faults] faults [lrange $faults 0 3]"
}
set lefts {}
for {set bank 0} {$bank < 6} {incr bank} {
  lappend lefts [lindex [dict get $columns $bank] 0]
}
check "bank order" [expr {$lefts eq [lsort -integer $lefts]}] "B0 to B5 from west to east"
for {set pair 0} {$pair < 3} {incr pair} {
  set west [dict get $columns [expr {2 * $pair}]]
  set east [dict get $columns [expr {2 * $pair + 1}]]
  set channel [expr {([lindex $east 0] - [lindex $west 1]) / double($dbu)}]
  set channel_target [dict get $settings PIN_CHANNEL]
  check "pin channel B[expr {2 * $pair}]|B[expr {2 * $pair + 1}]" [expr {abs($channel - $channel_target) <= 2}] \
    [format "%.2f um, target about %s" $channel $channel_target]
  if {$pair < 2} {
    set next [dict get $columns [expr {2 * $pair + 2}]]
    set gap [expr {([lindex $next 0] - [lindex $east 1]) / double($dbu)}]
    set gap_target [dict get $settings PAIR_GAP]
    check "pair gap B[expr {2 * $pair + 1}]|B[expr {2 * $pair + 2}]" [expr {abs($gap - $gap_target) <= 0.5}] \
      [format "%.2f um, target %s" $gap $gap_target]
  }
}
set west_region [expr {([lindex [dict get $columns 0] 0] - [$core xMin]) / double($dbu)}]
set east_region [expr {([$core xMax] - [lindex [dict get $columns 5] 1]) / double($dbu)}]
set side_target [target TARGET_SIDE_REGION 30]
check "side regions" [expr {abs($west_region - $east_region) <= 0.2 && min($west_region, $east_region) >= $side_target}] \
  [format "west %.2f um, east %.2f um, target at least %s" $west_region $east_region $side_target]
set south_top [tcl::mathfunc::max {*}[lmap box [dict get $rows 0] {$box yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows 1] {$box yMin}]]
set middle [expr {($north_bottom - $south_top) / double($dbu)}]
check "middle channel" [expr {$middle >= 15 && $middle <= 18}] [format "%.2f um, target about 16" $middle]

# KEEP-OUTS
# No row and no cell may come within the keep-out of a macro.
set keepout [expr {round([dict get $settings MACRO_KEEPOUT] * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMax] > [$macro xMin] - $keepout && [$box xMin] < [$macro xMax] + $keepout &&
        [$box yMax] > [$macro yMin] - $keepout && [$box yMin] < [$macro yMax] + $keepout} {
      incr intruders
    }
  }
}
check "keep-out rows" [expr {$intruders == 0}] "$intruders rows within [dict get $settings MACRO_KEEPOUT] um of a macro"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro_inst $macros {
    set macro [$macro_inst getBBox]
    if {[$box xMax] > [$macro xMin] - $keepout && [$box xMin] < [$macro xMax] + $keepout &&
        [$box yMax] > [$macro yMin] - $keepout && [$box yMin] < [$macro yMax] + $keepout} {
      incr intruders
    }
  }
}
check "keep-out cells" [expr {$intruders == 0}] "$intruders cells within the keep-out"

# PIN SIDES
set channel_left [lindex [dict get $columns 2] 1]
set channel_right [lindex [dict get $columns 3] 0]
set die [$block getDieArea]
set misplaced {}
set counted 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {set side west}
      if {[$box xMax] >= [$die xMax]} {set side east}
      if {[$box yMax] >= [$die yMax]} {set side north}
      if {[$box yMin] <= [$die yMin]} {set side south}
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[[$box getTechLayer] getRoutingLevel] > 7} {lappend misplaced "$name above M7"}
    }
  }
  switch -glob -- $name {
    wr_* {set target west}
    rd_* {set target east}
    req_* - commit_* - clk - rst_n {set target north}
    ring_* - scan_* - test_mode {set target south}
    default {set target ""}
  }
  incr counted
  if {$side ne $target} {
    lappend misplaced "$name on $side, target $target"
  } elseif {$target in {north south} && ($x < $channel_left || $x > $channel_right)} {
    lappend misplaced "$name outside the B2|B3 channel"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0 && $counted > 1000}] \
  "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# PINS BY EDGE
# A level whose pins come from a reference abstract has that abstract's count on each edge.
if {[dict exists $settings PIN_REFERENCE_LEF]} {
  set reference_file [string map {$(FLOW_SCRIPTS) flow/} [dict get $settings PIN_REFERENCE_LEF]]
  set reference [open $reference_file]
  set expected {west 0 east 0 north 0 south 0}
  set pin ""
  foreach line [split [read $reference] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { set reference_width [lindex $words 1]; set reference_height [lindex $words 3] }
      PIN { set pin [lindex $words 1] }
      RECT {
        if {$pin ne "" && $pin ni {VDD VSS}} {
          lassign [lrange $words 1 4] x_min y_min x_max y_max
          if {$y_min <= 0} {
            dict incr expected south
          } elseif {$y_max >= $reference_height} {
            dict incr expected north
          } elseif {$x_min <= 0} {
            dict incr expected west
          } else {
            dict incr expected east
          }
        }
        set pin ""
      }
    }
  }
  close $reference
  set found {west 0 east 0 north 0 south 0}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      set box [lindex [$pin getBoxes] 0]
      if {[$box yMin] <= [$die yMin]} {
        dict incr found south
      } elseif {[$box yMax] >= [$die yMax]} {
        dict incr found north
      } elseif {[$box xMin] <= [$die xMin]} {
        dict incr found west
      } else {
        dict incr found east
      }
    }
  }
  check "pins by edge" [expr {$found eq $expected}] "$found, reference $expected"
}

# LAYERS
# Signals use M1 to M7, and M8 and M9 carry supply shapes only, with the supply pins on M9.
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach piece [wire_pieces $wire] {
    foreach layer [lindex $piece 0] {
      if {[[$tech findLayer $layer] getRoutingLevel] > 7} {incr high_signal}
    }
  }
}
check "signal layers" [expr {$high_signal == 0}] "$high_signal signal shapes above M7"
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
check "supply pins" [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] \
  "[llength $supply_pins] pin shapes on [lsort -unique $supply_pins]"

# RESERVED M7 TRACKS
# Every third M7 track from the west, across the whole height, carries no signal or supply shape
# and is covered by a routing obstruction.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set track_x [[$block findTrackGrid $m7] getGridX]
set reserved {}
set index 0
foreach x $track_x {
  if {$index % 3 == 0} {lappend reserved $x}
  incr index
}
proc on_reserved {x_min x_max} {
  upvar #0 reserved reserved half_width half_width
  set low 0
  set high [expr {[llength $reserved] - 1}]
  while {$low <= $high} {
    set mid [expr {($low + $high) / 2}]
    set x [lindex $reserved $mid]
    if {$x + $half_width <= $x_min} {
      set low [expr {$mid + 1}]
    } elseif {$x - $half_width >= $x_max} {
      set high [expr {$mid - 1}]
    } else {
      return 1
    }
  }
  return 0
}
proc layers_of {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] && [on_reserved [$box xMin] [$box xMax]]} {
    incr covered
  }
}
if {$final} {
  puts "NOTE reserved track obstructions: $covered in the final design, which drops them"
} else {
  check "reserved track obstructions" [expr {$covered == [llength $reserved]}] "$covered of [llength $reserved] reserved tracks covered"
}
set supply_hits 0
set supply_m7 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[layers_of $box] ni {M7}} continue
      incr supply_m7
      if {[on_reserved [$box xMin] [$box xMax]]} {incr supply_hits}
    }
  }
}
check "reserved tracks, supply" [expr {$supply_hits == 0 && $supply_m7 > 0}] "$supply_hits of $supply_m7 M7 supply shapes on reserved tracks"
set signal_hits 0
set signal_m7 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach piece [wire_pieces $wire] {
    lassign $piece layers x_min x_max
    if {"M7" ni $layers} continue
    incr signal_m7
    if {[on_reserved $x_min $x_max]} {incr signal_hits}
  }
}
check "reserved tracks, signals" [expr {$signal_hits == 0}] "$signal_hits of $signal_m7 M7 signal pieces on reserved tracks"

# SCAN CHAINS
# Every flop but the reset synchronizers and the three ready flops is an SDFH in exactly one
# chain, chains 0 to 7 run on clk and chain 8 on ring_clk, and a synchronizer's first stage
# is followed by its own second stage, never by a port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {return $iterm}
  }
  return ""
}
proc through_buffers {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {return ""}
    set gate [$driver getInst]
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set net [[$gate findITerm $input] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|ASYNC|DH|DL)} $master]} {
    lappend other_flops [plain [$inst getName]]
  }
}
set unexpected [lsearch -all -inline -not -regexp $other_flops {^(u_main_reset|u_ring_reset)\.stage[12]|\.(wr_ready|req_ready|ring_ready)\$}]
check "non-scan flops" [expr {[llength $unexpected] == 0 && [llength $other_flops] == 7}] \
  "[llength $other_flops] non-scan flops, unexpected: [lrange $unexpected 0 4]"

# Scan inputs and links may pass through port buffers, repair buffers and inverter pairs.
proc chain_targets {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {lappend found $port}
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {lappend nets $out}
      }
    }
  }
  return $found
}

proc first_stage {inst} {
  set source [through_buffers [[$inst findITerm D] getNet]]
  if {$source eq "" || [[$source getInst] findITerm CLK] eq "NULL"} {return 0}
  return [expr {[clock_of [$source getInst]] ni [list [clock_of $inst] ""]}]
}

set chain_clocks {}
set chain_lengths {}
set bad_links {}
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set previous ""
  set end ""
  while {$net ne "NULL"} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      lappend bad_links "chain $chain splits or stops after $length flops"
      break
    }
    set next [lindex $targets 0]
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    if {[dict get $scan_flops $next]} {
      lappend bad_links "[plain [$next getName]] in two chains"
      break
    }
    dict set scan_flops $next 1
    lappend clocks [clock_of $next]
    if {$previous ne "" && [first_stage $previous]} {
      set feed [through_buffers [[$next findITerm D] getNet]]
      if {$feed eq "" || [$feed getInst] ne $previous} {
        lappend bad_links "[plain [$previous getName]] is a first stage followed by another flop"
      }
    }
    set previous $next
    set net [[$next findITerm QN] getNet]
    incr length
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend bad_links "chain $chain ends on '$end'"
  }
  if {$previous ne "" && [first_stage $previous]} {
    lappend bad_links "chain $chain ends on the first stage [plain [$previous getName]]"
  }
  lappend chain_clocks [lsort -unique $clocks]
  lappend chain_lengths $length
}
set expected_clocks [concat [lrepeat 8 clk] ring_clk]
check "chain clocks" [expr {$chain_clocks eq $expected_clocks}] "$chain_clocks"
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
check "chains" [expr {$unchained == 0 && [llength $bad_links] == 0}] \
  "lengths $chain_lengths, $unchained scan flops outside the chains, faults: [lrange $bad_links 0 3]"

set enable_sinks 0
set enable_faults 0
foreach inst [dict keys $scan_flops] {
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} break
    if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {incr inversions}
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[lmap port [$net getBTerms] {$port getName}] ne "scan_en" || $inversions % 2} {
    incr enable_faults
  }
  incr enable_sinks
}
check "scan enable tree" [expr {$enable_faults == 0}] "$enable_faults of $enable_sinks enables not reached from scan_en through buffers"

# SPARE CELLS
# Spares take at least 3% of the cell area. Each kind lies within 20 um of every tracker, queue
# and decoder cell, and a group lies within 5 um of each bank's expired or full flag.
set kinds {nand2 NAND2x* nor2 NOR2x* inv INVx* ao22 AO22x* flop SDFHx*}
# A spare that a metal-only change has taken counts here as well. The spares still free are
# reported beside the rule, as the margin left for a further change: a gate is free while its
# output is unconnected, and a flop while its D is on its group's tie-low net, the test by which
# the ECO scripts take them (eco/a1.tcl). A group's tie cell counts as free, as it still ties the
# inputs of the group's free spares.
set spare_area 0.0
set free_area 0.0
set spare_count 0
set free_count 0
set spares {}
set free_spares {}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_} $name -> group]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set spare_area [expr {$spare_area + $area}]
  incr spare_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend groups $group [list $x $y]
  if {[string match TIE* [$master getName]]} {
    set free 1
  } elseif {[string match SDFH* [$master getName]]} {
    set net [[$inst findITerm D] getNet]
    set free [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
  } else {
    set free [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
  }
  if {$free} {
    set free_area [expr {$free_area + $area}]
    incr free_count
  }
  foreach {kind pattern} $kinds {
    if {[string match $pattern [$master getName]]} {
      dict lappend spares $kind [list $x $y]
      if {$free} {
        dict lappend free_spares $kind [list $x $y]
      }
    }
  }
}
set share [expr {100 * $spare_area / $logic_area}]
check "spare area" [expr {$share >= 3.0}] [format "%.1f um2, %.2f%% of %.0f um2 of cells" $spare_area $share $logic_area]

set served {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_tracker|g_bank\[[0-5]\]\.u_bank|u_decoder)\.} [plain [$inst getName]]]} {
    set box [$inst getBBox]
    lappend served [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [plain [$inst getName]]]
  }
}
set reach [expr {20 * $dbu}]
foreach {kind pattern} $kinds {
  set points [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
  set worst 0
  set worst_cell ""
  foreach cell $served {
    lassign $cell x y name
    set nearest 1e18
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  check "spare $kind reach" [expr {$worst <= $reach && [llength $served] > 0}] \
    "[llength $points] spares, farthest of [llength $served] cells [microns $worst] um ($worst_cell), target 20"
}
puts [format "NOTE free spares: %d of %d spares, %.1f um2, %.2f%% of %.0f um2 of cells%s" $free_count $spare_count \
  $free_area [expr {100 * $free_area / $logic_area}] $logic_area [expr {100 * $free_area / $logic_area < 3.0 ? ", under 3%" : ""}]]
foreach {kind pattern} $kinds {
  set points [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}]
  set worst 0
  set worst_cell ""
  foreach cell $served {
    lassign $cell x y name
    set nearest 1e18
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  puts "NOTE free spare $kind reach: [llength $points] free spares, farthest of [llength $served] cells\
    [expr {[llength $points] ? "[microns $worst] um ($worst_cell)" : "none free"}][expr {$worst > $reach || ![llength $points] ? ", over 20" : ""}]"
}
set flag_misses {}
set flag_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tracker\.(expired_q|full_q)\[([0-5])\]\$} [plain [$inst getName]] -> flag bank]} {
    dict set flag_registers $bank $flag [$inst getLocation]
  }
}
for {set bank 0} {$bank < 6} {incr bank} {
  set best 1e18
  foreach flag [list expired_q full_q] {
    if {![dict exists $flag_registers $bank $flag]} {
      lappend flag_misses "$flag\[$bank\] missing"
      continue
    }
    lassign [dict get $flag_registers $bank $flag] fx fy
    dict for {group cells} $groups {
      set sum_x 0
      set sum_y 0
      foreach cell $cells {
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
      }
      set distance [expr {hypot($sum_x / [llength $cells] - $fx, $sum_y / [llength $cells] - $fy)}]
      set best [expr {min($best, $distance)}]
    }
  }
  if {$best > 5 * $dbu} {
    lappend flag_misses "bank $bank [microns $best] um"
  }
}
check "spares at the flags" [expr {[llength $flag_misses] == 0}] "misses: $flag_misses"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
