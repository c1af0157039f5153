set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x128"}]
read_lef $platform/lef/$sram_macro.lef
read_def $::env(DEF)

set block [ord::get_db_block]

proc fail {message} {
  utl::error FLW 980 $message
}

# Netlist names, without the escapes that DEF puts before brackets.
proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc input_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return ""
}

# CELLS ON A SCAN PATH
# The scan flops have QN alone or Q alone. A lockup latch passes D to Q and adds no shift
# cycle, so it does not count in a chain's length.
proc scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

proc path_cell {master} {
  set name [$master getName]
  if {[scan_flop $master]} {
    return flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    return lockup
  }
  return ""
}

# Walks back from a net to the port or scan flop that drives it, through buffers, inverters and
# lockup latches. Returns the source (port or flop), the inverters passed and the latches.
proc scan_source {net from} {
  set inverters 0
  set latches {}
  for {set steps 0} {$steps < 200} {incr steps} {
    set port [input_port $net]
    if {$port ne ""} {
      return [list port $port $inverters $latches]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "net [plain $net] on the scan path to $from has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    switch [path_cell $master] {
      flop {
        set pin [[$driver getMTerm] getName]
        if {$pin ni {Q QN}} {
          fail "scan path to $from leaves [plain $inst] at $pin"
        }
        return [list flop $inst [expr {$inverters + ($pin eq "QN")}] $latches]
      }
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        incr inverters
        set net [[$inst findITerm A] getNet]
      }
      lockup {
        set latches [linsert $latches 0 $inst]
        set net [[$inst findITerm D] getNet]
      }
      default {
        if {[string match TIE* [$master getName]]} {
          fail "scan path to $from is tied off by [plain $inst] ([$master getName]), so $from is on no chain"
        }
        fail "scan path to $from passes [plain $inst] ([$master getName]), which is no buffer, inverter, latch or scan flop"
      }
    }
    if {$net eq "NULL"} {
      fail "scan path to $from is open at the input of [plain $inst]"
    }
  }
  fail "scan path to $from does not end within $steps cells, so it is a loop"
}

# CLOCK OF A FLOP
# Back through the tree's buffers and inverters and the clock gates' CLK pins to a port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    set port [input_port $net]
    if {$port ne ""} {
      return [plain $port]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  fail "clock of [plain $inst] comes from no clock port"
}

# Shift enable: back through buffers and inverters to a port, with the number of inversions.
set enable_of {}
proc enable_source {net} {
  global enable_of
  set start [$net getName]
  if {[dict exists $enable_of $start]} {
    return [dict get $enable_of $start]
  }
  set source ""
  set inverters 0
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    set port [input_port $net]
    if {$port ne ""} {
      set source "[plain $port] [expr {$inverters % 2}]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set kind [path_cell [[$driver getInst] getMaster]]
    if {$kind eq "inverter"} {
      incr inverters
    } elseif {$kind ne "buffer"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set enable_of $start $source
  return $source
}

# SCAN PORTS
set scan_in {}
set scan_out {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in(\[([0-9]+)\])?$} [plain $port] -> - index]} {
    dict set scan_in [expr {$index eq "" ? 0 : $index}] $port
  } elseif {[regexp {^scan_out(\[([0-9]+)\])?$} [plain $port] -> - index]} {
    dict set scan_out [expr {$index eq "" ? 0 : $index}] $port
  }
}
if {[dict size $scan_in] == 0} {
  fail "the design has no scan_in port"
}
if {[lsort -integer [dict keys $scan_in]] ne [lsort -integer [dict keys $scan_out]]} {
  fail "scan_in ports [lsort -integer [dict keys $scan_in]] do not pair with scan_out ports [lsort -integer [dict keys $scan_out]]"
}

# LINKS
# Each scan flop's SI is traced back to the flop or port before it. A source with two
# successors is a fork, which no chain may have.
set flops {}
set successor {}
set link {}
set other_sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![scan_flop $master]} {
    if {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      lappend other_sequential $inst
    }
    continue
  }
  lappend flops $inst
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL" || [enable_source $se] ne "scan_en 0"} {
    fail "scan enable of [plain $inst] is not scan_en through buffers and pairs of inverters"
  }
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL"} {
    fail "scan input of [plain $inst] is not connected"
  }
  lassign [scan_source $si [plain $inst]] kind source inverters latches
  if {$kind eq "port" && [lsearch -exact [dict values $scan_in] $source] < 0} {
    fail "scan input of [plain $inst] comes from port [plain $source], which is no scan input"
  }
  set key "$kind [plain $source]"
  if {[dict exists $successor $key]} {
    fail "scan path forks after $kind [plain $source], to [plain [dict get $successor $key]] and [plain $inst]"
  }
  dict set successor $key $inst
  dict set link [plain $inst] [list $inverters $latches]
}

# CHAINS
# Shift order from scan_in to scan_out. A flop's state is inverted where an odd number of
# inversions lie between scan_in and its SI, each QN counting as one.
set on_chain {}
set lockups {}
set chains {}
foreach index [lsort -integer [dict keys $scan_in]] {
  set in_port [dict get $scan_in $index]
  set out_port [dict get $scan_out $index]
  set key "port [plain $in_port]"
  if {![dict exists $successor $key]} {
    fail "[plain $in_port] reaches no scan flop"
  }
  set polarity 0
  set members {}
  set latches_after {}
  set clocks {}
  set position 0
  while {[dict exists $successor $key]} {
    set inst [dict get $successor $key]
    set name [plain $inst]
    if {[dict exists $on_chain $name]} {
      fail "chain $index meets [plain $inst] a second time, so it is a loop"
    }
    lassign [dict get $link $name] inverters latches
    foreach latch $latches {
      lappend latches_after [list $position [plain $latch] [[$latch getMaster] getName] [clock_port $latch]]
      dict set lockups [plain $latch] $index
    }
    set polarity [expr {($polarity + $inverters) % 2}]
    incr position
    dict set on_chain $name $index
    set clock [clock_port $inst]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    lappend members [list $position $name [[$inst getMaster] getName] $polarity]
    set key "flop $name"
  }

  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    fail "[plain $out_port] is not connected"
  }
  lassign [scan_source $out_net [plain $out_port]] kind source inverters latches
  if {$kind ne "flop" || [plain $source] ne $name} {
    fail "chain $index from [plain $in_port] ends at $name, but [plain $out_port] is driven from $kind [plain $source]"
  }
  foreach latch $latches {
    lappend latches_after [list $position [plain $latch] [[$latch getMaster] getName] [clock_port $latch]]
    dict set lockups [plain $latch] $index
  }
  set polarity [expr {($polarity + $inverters) % 2}]
  lappend chains [list $index [plain $in_port] [plain $out_port] [join $clocks " "] [llength $members] \
    [expr {$polarity ? "inverting" : "non-inverting"}] $members $latches_after]
}

# Every scan flop sits on a chain. One that does not is on a path from no scan input, and
# a path that comes back to itself is a loop.
foreach inst $flops {
  set name [plain $inst]
  if {[dict exists $on_chain $name]} continue
  set key "flop $name"
  set seen [list $name]
  while {[dict exists $successor $key]} {
    set next [plain [dict get $successor $key]]
    if {$next in $seen} {
      fail "scan flops [join $seen {, }] form a loop"
    }
    lappend seen $next
    set key "flop $next"
  }
  fail "scan flop $name is on no chain"
}

# VIEW
# Names hold no comma, so the records need no quotes.
foreach inst [concat $flops $other_sequential] {
  if {[string first , [plain $inst]] >= 0} {
    fail "instance name [plain $inst] holds a comma"
  }
}

set out [open $::env(VIEW) w]
puts $out "# Scan chains of $::env(LEVEL), traced on the routed layout. Records, one a line:"
puts $out "#   chain,<chain>,<scan-in port>,<scan-out port>,<clock>,<length in flops>,<inverting|non-inverting scan-in to scan-out>"
puts $out "#   flop,<chain>,<position, 1 next to scan-in>,<instance>,<cell>,<1 where the flop holds the complement of the bit shifted in>"
puts $out "#   lockup,<chain>,<after position>,<instance>,<cell>,<clock>"
puts $out "#   unscanned,<instance>,<cell>,<clock>"
puts $out "# A chain's flop records follow its chain record in shift order. Shift enable is scan_en, high to shift."
foreach chain $chains {
  lassign $chain index in_port out_port clocks length polarity members latches_after
  puts $out [join [list chain $index $in_port $out_port $clocks $length $polarity] ,]
  foreach member $members {
    puts $out [join [list flop $index {*}$member] ,]
  }
  foreach latch $latches_after {
    puts $out [join [list lockup $index {*}$latch] ,]
  }
}
set unscanned {}
foreach inst $other_sequential {
  if {![dict exists $lockups [plain $inst]]} {
    lappend unscanned [list unscanned [plain $inst] [[$inst getMaster] getName] [clock_port $inst]]
  }
}
foreach record [lsort -index 1 $unscanned] {
  puts $out [join $record ,]
}
close $out

foreach chain $chains {
  lassign $chain index in_port out_port clocks length polarity
  utl::info FLW 981 "chain $index: $length flops, $polarity, $in_port to $out_port on $clocks"
}
utl::info FLW 982 "[llength $chains] chains, [llength $flops] scan flops, written to $::env(VIEW)"
