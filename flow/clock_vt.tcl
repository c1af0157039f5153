source $::env(FLOW_SCRIPTS)/final_rc.tcl

# CLOCK VT ECO
# The routed tree is timed with extracted wires, and cells of the tree are swapped for another
# threshold voltage of the same footprint, so that no cell moves and no wire changes. The tree
# builder balances the gated branches against the free ones only by its own estimate, and
# routing left gated registers of the memory derivative up to 18 ps after the latest free one.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $::env(RESULTS_DIR)/clock_vt.spef
write_spef $parasitics
read_spef $parasitics

proc vt_twin {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$vt" name
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::error FLW 975 "[$master getName] has no $vt cell of its footprint"
  }
  return $twin
}

# The hook is sourced inside a procedure, so what the procedures below share is global.
set ::macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_masters [[$inst getMaster] getName]
  }
}

# Midway between the early and late arrival of the rising clk edge at SS, as the timing check
# takes it.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_property [$pin instance] ref_name]
    if {$name in $::macro_masters || [string match ICG* $name]} continue
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 978 "no clk arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# The mean and the extremes leave out the port registers, which are clocked early on purpose,
# as the timing check does.
proc spread {arrivals} {
  set values {}
  dict for {pin arrival} $arrivals {
    if {![regexp $::env(PORT_REGISTERS) $pin]} {
      lappend values $arrival
    }
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [lindex $values 0] [lindex $values end]]
}

set arrivals [register_arrivals]
set before [spread $arrivals]
lassign $before mean

# LATE GATES
# A register-group gate whose latest register comes more than CLOCK_VT_LATE ps after the mean
# takes the SLVT cell. Only the late branches move, so the mean, which the port budgets count
# from, moves little.
proc branch_registers {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend pins {*}[branch_registers [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [string map {\\ {}} "[$inst getName]/[[$term getMTerm] getName]"]
    }
  }
  return $pins
}
set plain_arrivals {}
dict for {pin arrival} $arrivals {
  dict set plain_arrivals [string map {\\ {}} $pin] $arrival
}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG*_ASAP7_75t_R [$master getName]]} continue
  set latest ""
  foreach pin [branch_registers [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $plain_arrivals $pin]} {
      set arrival [dict get $plain_arrivals $pin]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
  }
  if {$latest ne "" && $latest > $mean + $::env(CLOCK_VT_LATE)} {
    $inst swapMaster [vt_twin $master SL]
    utl::info FLW 974 [format "%s made SLVT, latest register %.1f ps" [$inst getName] $latest]
    incr gates
  }
}

# EARLY LEAVES
# The port registers are clocked early on purpose, so their leaves are left alone. A leaf, the
# buffer or register-group gate that drives registers alone, whose earliest register comes more
# than CLOCK_VT_EARLY ps before the mean takes the LVT cell; where that leaves its earliest
# register still so early, it takes the RVT cell. On the grade one LVT step left a leaf's
# registers 15.9 ps before the mean; on the narrow derivative a gate that drives its 16 registers
# without a buffer left them 16.4 ps before it.
set slowed {}
foreach {from to} {SL L L R} {
  set arrivals [register_arrivals]
  lassign [spread $arrivals] mean
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match clkbuf_* [$inst getName]] && [string match BUF*_ASAP7_75t_$from [$master getName]]} {
      set output Y
    } elseif {[string match ICG*_ASAP7_75t_$from [$master getName]]} {
      set output GCLK
    } else {
      continue
    }
    set earliest ""
    set registers_only 1
    foreach term [[[$inst findITerm $output] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
      if {![dict exists $arrivals [string map {\\ {}} $pin]] ||
          [regexp $::env(PORT_REGISTERS) [string map {\\ {}} [[$term getInst] getName]]]} {
        set registers_only 0
        break
      }
      set arrival [dict get $arrivals [string map {\\ {}} $pin]]
      set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    }
    if {$registers_only && $earliest ne "" && $earliest < $mean - $::env(CLOCK_VT_EARLY)} {
      $inst swapMaster [vt_twin $master $to]
      utl::info FLW 979 [format "%s made %sVT, earliest register %.1f ps" [$inst getName] $to $earliest]
      incr count
    }
  }
  lappend slowed $count
}

set after [spread [register_arrivals]]
utl::info FLW 976 [format "late clock gates made SLVT: %d; early leaves made LVT: %d, of them then RVT: %d" $gates {*}$slowed]
utl::info FLW 977 [format "register clock arrival at SS, mean, earliest and latest: %.1f, %.1f, %.1f ps before; %.1f, %.1f, %.1f ps after" \
  {*}$before {*}$after]
