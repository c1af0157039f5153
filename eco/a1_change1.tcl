# READ SET WITHOUT FULL BANKS
# A bank is readable when neither its expired nor its full flag is set. Both flags are scan flops
# with QN alone, so a spare NAND2 gives the bank's unreadable signal and a spare inverter its
# readable signal. The gates that count readable banks (whose result is the wait that
# read_wait_q registers) move to one of the two, by the polarity they see. The urgency ranking,
# expired_rise and the status keep the expired flag itself, as in the RTL: a full bank has the
# highest occupancy and ranks first anyway.
set count_register {^u_csr_cdc\.read_wait_q\$}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# Whether a cell's output reaches the D pin of read_wait_q
proc in_count {start} {
  global count_register
  set visited [dict create $start 1]
  set pending [list $start]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {[[$load getMTerm] getName] eq "D" && [regexp $count_register [string map {\\ {}} [$cell getName]]]} {
            return 1
          }
          continue
        }
        if {![dict exists $visited $cell]} {
          dict set visited $cell 1
          lappend pending $cell
        }
      }
    }
  }
  return 0
}

# Whether a pin reads the flag to count readable banks. Scan inputs, registers and the spares
# never do.
proc count_pin {iterm} {
  set cell [$iterm getInst]
  set master [$cell getMaster]
  if {[[$iterm getMTerm] getName] eq "SI" || [string match spare_* [$cell getName]]} {
    return 0
  }
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [in_count $cell]
}

# Whether every reader behind a net, through buffers and inverters, counts readable banks
proc only_count {net} {
  foreach reader [$net getITerms] {
    if {![$reader isInputSignal] || [[$reader getMTerm] getName] eq "SI"} continue
    set cell [$reader getInst]
    if {[is_buffer $cell] && ![string match spare_* [$cell getName]]} {
      if {![only_count [[$cell findITerm Y] getNet]]} {
        return 0
      }
    } elseif {![count_pin $reader]} {
      return 0
    }
  }
  return 1
}

# The counting readers of a net, each as {pin polarity}: readable (polarity 0, the flag's QN)
# or unreadable (polarity 1). A buffer or inverter whose readers all count stands for them as a
# whole, so the repair's buffering is kept.
proc count_readers {net polarity} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![count_pin $load]} continue
    set cell [$load getInst]
    if {[is_buffer $cell]} {
      set out [[$cell findITerm Y] getNet]
      if {![only_count $out]} {
        lappend found {*}[count_readers $out [expr {$polarity ^ [is_inverter $cell]}]]
        continue
      }
    }
    lappend found [list $load $polarity]
  }
  return $found
}

# The register and macro input pins that a cell's output reaches through logic
proc reach {start} {
  set visited [dict create $start 1]
  set pending [list $start]
  set ends [dict create]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          dict set ends "[$cell getName]/[[$load getMTerm] getName]" 1
          continue
        }
        if {![dict exists $visited $cell]} {
          dict set visited $cell 1
          lappend pending $cell
        }
      }
    }
  }
  return [dict keys $ends]
}

# THE COUNTING READERS
# Every counting reader ends in the count of readable banks, so each reaches the registers that
# the count reaches, through the wait and the read issue. A reader that reaches any other
# register is shared with logic that keeps the expired flag in the RTL: synthesis can merge
# the OR of two expired flags for the count with the one for EXPIRED_SEEN, for example. Such a
# reader is copied from a spare for the readers of its output that keep the expired flag
# (SHARED READERS below).
set candidates {}
for {set bank 0} {$bank < 6} {incr bank} {
  set expired [register "^u_tracker\\.expired_q\\\[$bank\\\]\\\$"]
  set full [register "^u_tracker\\.full_q\\\[$bank\\\]\\\$"]
  if {$expired eq "NULL" || $full eq "NULL"} {
    utl::error FLW 963 "the flags of bank $bank are missing"
  }
  dict set flags $bank [list $expired $full]
  foreach reader [count_readers [[$expired findITerm QN] getNet] 0] {
    lappend candidates [list $bank {*}$reader]
  }
}
set reaches [dict create]
foreach candidate $candidates {
  set cell [[lindex $candidate 1] getInst]
  if {![dict exists $reaches $cell]} {
    dict set reaches $cell [reach $cell]
  }
}
set common_ends [dict create]
set first 1
dict for {cell ends} $reaches {
  if {$first} {
    foreach end $ends {
      dict set common_ends $end 1
    }
    set first 0
    continue
  }
  set here [dict create]
  foreach end $ends {
    dict set here $end 1
  }
  foreach end [dict keys $common_ends] {
    if {![dict exists $here $end]} {
      dict unset common_ends $end
    }
  }
}
proc outside_count {ends} {
  global common_ends
  set outside 0
  foreach end $ends {
    if {![dict exists $common_ends $end]} {
      incr outside
    }
  }
  return $outside
}
set shared [dict create]
dict for {cell ends} $reaches {
  set outside [outside_count $ends]
  if {$outside > 0} {
    dict set shared $cell $outside
  }
}

# READABLE AND UNREADABLE NETS
set shared_pins [dict create]
for {set bank 0} {$bank < 6} {incr bank} {
  lassign [dict get $flags $bank] expired full
  set expired_n [[$expired findITerm QN] getNet]
  set full_n [[$full findITerm QN] getNet]

  lassign [centre $expired] ex ey
  lassign [centre $full] fx fy
  set x [expr {($ex + $fx) / 2}]
  set y [expr {($ey + $fy) / 2}]
  set unreadable [spare_gate nand2 $x $y a1_unreadable_$bank [dict create A $expired_n B $full_n]]
  set readable [spare_gate inv $x $y a1_readable_$bank [dict create A $unreadable]]

  set moved 0
  foreach candidate $candidates {
    lassign $candidate reader_bank pin polarity
    if {$reader_bank != $bank} continue
    set cell [$pin getInst]
    if {[dict exists $shared $cell]} {
      dict lappend shared_pins $cell [list [[$pin getMTerm] getName] [$pin getNet]]
    }
    move_pin $pin [expr {$polarity ? $unreadable : $readable}]
    incr moved
  }
  set reach 0
  foreach gate [lrange $used end-1 end] {
    lassign [centre [$block findInst $gate]] gx gy
    set reach [expr {max($reach, abs($gx - $ex) + abs($gy - $ey), abs($gx - $fx) + abs($gy - $fy))}]
  }
  utl::info FLW 964 [format "bank %d: %s, at most %.1f um from the flags, %d readers moved to the count" \
    $bank [join [lrange $used end-1 end] " and "] [expr {$reach / double($dbu)}] $moved]
}

# SHARED READERS
# A shared reader moves like the others, so that the count keeps its cell, and a spare AO22
# builds the gate as it was, from the nets that it read before, for the readers that keep the
# expired flag: an OR2 of a and b is AO22(a, a, b, b), and an AND2 is AO22(a, b, 0, 0) with B1
# and B2 left on the group's tie net. The readers of the shared gate's output that reach a
# register outside the count move to the spare.
set copies 0
dict for {cell pins} $shared_pins {
  set master [[$cell getMaster] getName]
  set nets [dict create]
  foreach entry $pins {
    dict set nets {*}$entry
  }
  if {[lsort [dict keys $nets]] ne {A B}} {
    utl::error FLW 973 "[$cell getName] ($master) reads the flags for the count and other logic, with inputs that are not flags"
  }
  set a [dict get $nets A]
  set b [dict get $nets B]
  if {[regexp {^OR2x} $master]} {
    set inputs [dict create A1 $a A2 $a B1 $b B2 $b]
  } elseif {[regexp {^AND2x} $master]} {
    set inputs [dict create A1 $a A2 $b]
  } else {
    utl::error FLW 973 "[$cell getName] ($master) reads the flags for the count and other logic, and no spare gate builds it"
  }
  lassign [centre $cell] x y
  set output [[$cell findITerm Y] getNet]
  set copy [spare_gate ao22 $x $y a1_expired_$copies $inputs]
  set moved 0
  set kept 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    set reader [$load getInst]
    set master [$reader getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set outside [outside_count [list "[$reader getName]/[[$load getMTerm] getName]"]]
    } else {
      set outside [outside_count [reach $reader]]
    }
    if {$outside == 0} {
      incr kept
    } elseif {![$master isSequential] && ![$master isBlock] && [in_count $reader]} {
      utl::error FLW 974 "[$reader getName] reads [$cell getName] for the count and other logic"
    } else {
      move_pin $load $copy
      incr moved
    }
  }
  utl::info FLW 975 [format "%s (%s) also reaches %d register inputs outside the count: it moves to the count, and %s builds it as it was for %d readers outside the count; %d readers keep it" \
    [$cell getName] [[$cell getMaster] getName] [dict get $shared $cell] [lindex $used end] $moved $kept]
  incr copies
}
