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

# Moves the counting readers of a net to readable (polarity 0, the flag's QN) or unreadable
# (polarity 1). A buffer or inverter whose readers all count moves as a whole, so the repair's
# buffering is kept.
proc move_count_readers {net polarity readable unreadable} {
  set moved 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![count_pin $load]} continue
    set cell [$load getInst]
    if {[is_buffer $cell]} {
      set out [[$cell findITerm Y] getNet]
      if {![only_count $out]} {
        incr moved [move_count_readers $out [expr {$polarity ^ [is_inverter $cell]}] $readable $unreadable]
        continue
      }
    }
    move_pin $load [expr {$polarity ? $unreadable : $readable}]
    incr moved
  }
  return $moved
}

for {set bank 0} {$bank < 6} {incr bank} {
  set expired [register "^u_tracker\\.expired_q\\\[$bank\\\]\\\$"]
  set full [register "^u_tracker\\.full_q\\\[$bank\\\]\\\$"]
  if {$expired eq "NULL" || $full eq "NULL"} {
    utl::error FLW 963 "the flags of bank $bank are missing"
  }
  set expired_n [[$expired findITerm QN] getNet]
  set full_n [[$full findITerm QN] getNet]

  lassign [centre $expired] ex ey
  lassign [centre $full] fx fy
  set x [expr {($ex + $fx) / 2}]
  set y [expr {($ey + $fy) / 2}]
  set unreadable [spare_gate nand2 $x $y a1_unreadable_$bank [dict create A $expired_n B $full_n]]
  set readable [spare_gate inv $x $y a1_readable_$bank [dict create A $unreadable]]

  set moved [move_count_readers $expired_n 0 $readable $unreadable]
  set reach 0
  foreach gate [lrange $used end-1 end] {
    lassign [centre [$block findInst $gate]] gx gy
    set reach [expr {max($reach, abs($gx - $ex) + abs($gy - $ey), abs($gx - $fx) + abs($gy - $fy))}]
  }
  utl::info FLW 964 [format "bank %d: %s, at most %.1f um from the flags, %d readers moved to the count" \
    $bank [join [lrange $used end-1 end] " and "] [expr {$reach / double($dbu)}] $moved]
}
