set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FREE SITES
# Each row keeps the sorted site intervals that fixed cells (taps, end caps, spares) hold.
# Movable cells are left to the legalizer.
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x0 y0
  set width [$site getWidth]
  set used {}
  dict set rows $row [list $x0 $y0 $width [$row getSiteCount] $used]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {row data} $rows {
    lassign $data x0 y0 width count used
    if {$y0 != [$box yMin] || [$box xMax] <= $x0 || [$box xMin] >= $x0 + $count * $width} continue
    lappend used [list [expr {([$box xMin] - $x0) / $width}] [expr {([$box xMax] - $x0 + $width - 1) / $width}]]
    dict set rows $row [list $x0 $y0 $width $count [lsort -integer -index 0 $used]]
  }
}

# The nearest free place for a cell of the given width, as {row site distance}.
proc free_place {rows target_x target_y sites reach} {
  set best {}
  set best_distance 1e18
  dict for {row data} $rows {
    lassign $data x0 y0 width count used
    set dy [expr {abs($y0 - $target_y)}]
    if {$dy > $reach || $dy >= $best_distance} continue
    set target [expr {round(double($target_x - $x0) / $width)}]
    set start 0
    foreach interval [concat $used [list [list $count $count]]] {
      lassign $interval busy_start busy_end
      if {$busy_start - $start >= $sites} {
        set site [expr {min(max($target, $start), $busy_start - $sites)}]
        set distance [expr {abs($x0 + $site * $width - $target_x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row $site $distance]
        }
      }
      set start [expr {max($start, $busy_end)}]
    }
  }
  return $best
}

proc place_fixed {inst x y} {
  upvar rows rows
  set sites [expr {[[$inst getMaster] getWidth] / [[[lindex [dict keys $rows] 0] getSite] getWidth]}]
  set place [free_place $rows $x $y $sites [expr {round(10 * [[$inst getBlock] getDbUnitsPerMicron])}]]
  if {$place eq ""} {
    utl::error FLW 940 "no free place near $x $y for [$inst getName]"
  }
  lassign $place row site
  lassign [dict get $rows $row] x0 y0 width count used
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x0 + $site * $width}] $y0
  $inst setPlacementStatus FIRM
  lappend used [list $site [expr {$site + $sites}]]
  dict set rows $row [list $x0 $y0 $width $count [lsort -integer -index 0 $used]]
}

# SPARE GROUPS
# A group is a tie cell and SPARE_COPIES of each gate, with one scan flop. AO22 stands in for a
# 2:1 mux, which the library lacks. Gate inputs are tied low and the gates are dont_touch. The
# flop is on clk and in a chain, so it must stay free for clock tree synthesis.
set gate_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set flop_master SDFHx1_ASAP7_75t_R
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}
set groups {}

proc spare_group {x y} {
  upvar block block db db gate_masters gate_masters flop_master flop_master clock_net clock_net enable_net enable_net groups groups rows rows
  set index [llength $groups]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $low
  place_fixed $tie $x $y
  $tie setDoNotTouch 1
  set members [list $tie]
  for {set copy 0} {$copy < $::env(SPARE_COPIES)} {incr copy} {
    foreach name $gate_masters {
      set kind [string tolower [lindex [split $name x] 0]]
      set gate [odb::dbInst_create $block [$db findMaster $name] spare_${index}_${kind}_$copy]
      foreach pin [[$gate getMaster] getMTerms] {
        if {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq "INPUT"} {
          [$gate findITerm [$pin getName]] connect $low
        }
      }
      place_fixed $gate $x $y
      $gate setDoNotTouch 1
      lappend members $gate
    }
  }
  set flop [odb::dbInst_create $block [$db findMaster $flop_master] spare_${index}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $enable_net
  $low setDoNotTouch 1
  place_fixed $flop $x $y
  lappend members $flop
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set box [$member getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend groups [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $flop $members]
}

# FLAG GROUPS
# Late change 1 puts a spare gate between each bank's expired and full flags and the choice,
# so one group sits beside each pair of flags: halfway between them, or 3 um from the full
# flag toward the expired flag where the two lie farther apart.
set flag_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tracker\.(expired_q|full_q)\[([0-5])\]\$} [string map {\\ {}} [$inst getName]] -> flag bank]} {
    dict set flag_registers $bank $flag [$inst getLocation]
  }
}
for {set bank 0} {$bank < 6} {incr bank} {
  set flags {}
  foreach name {expired_q full_q} {
    if {![dict exists $flag_registers $bank $name]} {
      utl::error FLW 941 "flag register u_tracker.$name\[$bank\] is missing"
    }
    lappend flags [dict get $flag_registers $bank $name]
  }
  lassign $flags expired full
  set dx [expr {[lindex $expired 0] - [lindex $full 0]}]
  set dy [expr {[lindex $expired 1] - [lindex $full 1]}]
  set share [expr {min(0.5, 3.0 * $dbu / max(1.0, hypot($dx, $dy)))}]
  spare_group [expr {round([lindex $full 0] + $share * $dx)}] [expr {round([lindex $full 1] + $share * $dy)}]
}

# GRID OVER THE TRACKER, QUEUES AND DECODER
# Groups stand on a square grid wherever these cells are, with the pitch shrunk until the
# spares reach SPARE_SHARE of the cell area, in steps of SPARE_PITCH_STEP um (1 um where a level
# sets none). A pitch of 26 um keeps every such cell within 20 um of a group (half the diagonal
# is 18.4 um), and any cell still farther than the reach after that gets a group of its own.
set served {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[regexp {^(u_tracker|g_bank\\\[[0-5]\\\]\.u_bank|u_decoder)\.} [$inst getName]]} {
    set box [$inst getBBox]
    lappend served [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set group_area 0.0
foreach name [concat TIELOx1_ASAP7_75t_R $flop_master [lrepeat $::env(SPARE_COPIES) {*}$gate_masters]] {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set needed [expr {int(ceil($::env(SPARE_SHARE) * $cell_area / $group_area)) - [llength $groups]}]

set pitch 26.0
set pitch_step [expr {[info exists ::env(SPARE_PITCH_STEP)] ? $::env(SPARE_PITCH_STEP) : 1.0}]
while {1} {
  set step [expr {round($pitch * $dbu)}]
  set points {}
  foreach cell $served {
    lassign $cell x y
    dict set points [expr {$x / $step}],[expr {$y / $step}] 1
  }
  if {[dict size $points] >= $needed || $pitch < 4} break
  set pitch [expr {$pitch - $pitch_step}]
}
foreach point [dict keys $points] {
  lassign [split $point ,] column row
  spare_group [expr {round(($column + 0.5) * $step)}] [expr {round(($row + 0.5) * $step)}]
}

set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
foreach cell $served {
  lassign $cell x y
  set nearest 1e18
  foreach group $groups {
    set nearest [expr {min($nearest, hypot([lindex $group 0] - $x, [lindex $group 1] - $y))}]
  }
  if {$nearest > $reach} {
    spare_group $x $y
  }
}

# SPARE FLOPS INTO THE CHAINS
# Each spare flop is spliced into the chain right after the nearest main-clock scan flop,
# unless that flop is a synchronizer's first stage, whose successor must stay its second stage
# (the successor's D comes from it through buffers or inverters).
proc source_inst {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A gated flop counts as a main-clock flop, since every gate is open in shift.
proc main_clock_net {net} {
  while {1} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  if {[main_clock_net [[$inst findITerm CLK] getNet]] ne $clock_net} continue
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} continue
  set successor ""
  foreach iterm [$out getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      set successor $iterm
    }
  }
  if {$successor eq ""} {
    foreach port [$out getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        set successor $port
      }
    }
  }
  if {$successor eq ""} continue
  if {[string match *dbITerm* $successor]} {
    set next_data [source_inst [[[$successor getInst] findITerm D] getNet]]
    if {$next_data eq $inst} continue
  }
  lassign [$inst getLocation] x y
  lappend chain_flops [list $x $y $inst $successor]
}

foreach group $groups {
  lassign $group x y flop
  set best ""
  set best_distance 1e18
  foreach candidate $chain_flops {
    set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  lassign $best bx by previous successor
  set out [[$previous findITerm QN] getNet]
  set link [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm SI] connect $out
  [$flop findITerm QN] connect $link
  $successor disconnect
  $successor connect $link
  set chain_flops [lsearch -all -inline -not -index 2 -exact $chain_flops $previous]
}

# SCAN ENABLE TREE
# The enable reaches every scan flop, so it is split into leaf nets of at most SCAN_ENABLE_FANOUT
# flops in square bins, each driven by its own buffer. The buffers are dont_touch so that
# repair and buffer removal keep the tree.
set enable_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend enable_pins [$inst findITerm SE]
  }
}
set source $enable_net
set bin [expr {round($::env(SCAN_ENABLE_BIN) * $dbu)}]
set bins {}
foreach pin $enable_pins {
  lassign [[$pin getInst] getLocation] x y
  dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $pin
}
set leaves 0
dict for {key pins} $bins {
  for {set first 0} {$first < [llength $pins]} {incr first $::env(SCAN_ENABLE_FANOUT)} {
    set part [lrange $pins $first [expr {$first + $::env(SCAN_ENABLE_FANOUT) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $part {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_buffer_$leaves]
    set leaf [odb::dbNet_create $block scan_enable_$leaves]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $leaf
    foreach pin $part {
      $pin disconnect
      $pin connect $leaf
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $leaf setDoNotTouch 1
    incr leaves
  }
}

# The new cells join the supply nets like the others.
global_connect

set spare_area [expr {[llength $groups] * $group_area}]
utl::info FLW 942 [format "%d spare groups on a %.0f um grid, %.1f um2 (%.2f%% of cell area); scan enable tree of %d buffers" \
  [llength $groups] $pitch $spare_area [expr {100 * $spare_area / $cell_area}] $leaves]
