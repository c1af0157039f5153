set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY THRESHOLD VOLTAGE
# Logic cells only: fill, decap, taps and macros are left out.
set cells 0
set area 0.0
set macro_area 0.0
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "INFO cells: %d, %.0f um2; with the macros %.1f%% of the core, fill and taps left out" \
  $cells $area [expr {100 * ($area + $macro_area) / $core_area}]]
dict for {vt count} $counts {
  puts [format "INFO %s cells: %d (%.1f%%)" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}

# FLOPS BEHIND A CLOCK GATE
# A flop is gated when a clock gate drives its clock net, directly or through the tree's buffers.
proc gated {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}
set flops 0
set gated_flops 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    incr gates
  }
  if {![regexp {^(SDF|DFF)} $name]} continue
  incr flops
  incr gated_flops [gated [[$inst findITerm CLK] getNet]]
}
# GATE PLACEMENT
# Distance from each gate to the mean place of the flops below it, through the tree's buffers.
proc gated_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      lappend sinks $inst
    }
  }
  return $sinks
}
set distances {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [$inst getLocation] x y
  lappend distances [expr {(abs($x - $sum_x / [llength $sinks]) + abs($y - $sum_y / [llength $sinks])) / $dbu}]
}
if {[llength $distances] > 0} {
  puts [format "INFO gate placement: mean %.1f um, largest %.1f um from the mean place of the gate's flops" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [lindex [lsort -real $distances] end]]
}

puts [format "INFO clock gates: %d; flops behind a gate: %d of %d (%.1f%%)" \
  $gates $gated_flops $flops [expr {$flops ? 100.0 * $gated_flops / $flops : 0}]]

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

set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
check "SLVT share" [expr {$cells > 0 && $share <= 28.0}] [format "%.1f%% of %d cells, target at most 28%%" $share $cells]

# SRAM CLOCKS
proc source_flop {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
      return [list [$inst getName] [$driver getMTerm] [expr {$inversions % 2}]]
    }
    if {[regexp {^INV} $name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each macro's clock pin is driven by a gate of its own, directly or through buffers that drive
# nothing else, whose enable is the flop that drives the macro's ce_in, and whose clock comes from
# the ungated tree.
set macros 0
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set net [[$inst findITerm clk] getNet]
  set gate ""
  set alone 1
  while {$net ne "NULL" && $gate eq ""} {
    if {[llength [$net getITerms]] != 2} {
      set alone 0
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set gate $driver
    } elseif {[string match BUF* $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate eq "" || !$alone} {
    lappend wrong "[$inst getName] (no gate of its own)"
    continue
  }
  set enable_source [source_flop [[$gate findITerm ENA] getNet]]
  set ce_source [source_flop [[$inst findITerm ce_in] getNet]]
  if {$enable_source eq "" || $enable_source ne $ce_source} {
    lappend wrong "[$inst getName] (gate enable and ce_in not from one flop)"
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  if {$clock eq "NULL" || [gated $clock]} {
    lappend wrong "[$inst getName] (gate clocked through another gate or unclocked)"
  }
}
set expected [expr {12 * $::env(MACRO_STACK)}]
check "SRAM clocks" [expr {$macros == $expected && [llength $wrong] == 0}] \
  "$macros macros of $expected, [llength $wrong] not behind a gate of their own that their command flop enables [lrange $wrong 0 2]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
