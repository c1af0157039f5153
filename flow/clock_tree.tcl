set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc input_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

proc timing_pin {term} {
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# CLOCK ARRIVAL
# Midway between the early and late arrival of the rising clk edge at a pin, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 964 "no clk arrival at [get_full_name $pin]"
}

proc mean_register_arrival {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
    set total [expr {$total + [clock_arrival $pin $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

# TREE NETS
# Every net of the clk tree above the clock gates, with the pin that drives it.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [output_of $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    lappend tree_nets [list [$out getNet] $out]
    lappend pending [$out getNet]
  }
}

# SRAM CLOCK PINS
# Each macro gets a buffer beside its clock pin, fed from the tree net that clocks it
# SRAM_CLOCK_LEAD ps (at SS) before the registers' mean, give or take SRAM_CLOCK_SPREAD. That
# lead covers the SRAM inputs' hold, which the write data would otherwise get from a buffer on
# each pin, and the SRAM input paths have the setup slack to give it.
estimate_parasitics -placement
set corners {slow fast}
foreach corner $corners {
  set mean($corner) [mean_register_arrival $corner]
}
set lead $::env(SRAM_CLOCK_LEAD)
set spread $::env(SRAM_CLOCK_SPREAD)
set buffer_master [$db findMaster $::env(CLOCK_ROOT_BUFFER)]
set candidates {}
foreach entry $tree_nets {
  lassign $entry net out
  lappend candidates [list $net $out [clock_arrival [timing_pin $out] slow]]
}

set hung 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} continue
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest tree nets first, among those early enough to leave time for the buffer
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net out arrival
    if {$arrival > $mean(slow) - $lead} continue
    lassign [[$out getInst] getLocation] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net $arrival]
  }
  set ranked [lsort -integer -index 0 $ranked]

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$hung]
  set clock_net [odb::dbNet_create $block sram_clock_net_$hung]
  [output_of $buffer] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_pin [timing_pin $pin]
  set chosen ""
  set best ""
  foreach candidate [lrange $ranked 0 11] {
    lassign $candidate distance net
    set input [input_of $buffer]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set early [expr {$mean(slow) - [clock_arrival $sram_pin slow]}]
    if {$best eq "" || abs($early - $lead) < abs([lindex $best 1] - $lead)} {
      set best [list $net $early]
    }
    if {abs($early - $lead) <= $spread} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $best 0]
    [input_of $buffer] disconnect
    [input_of $buffer] connect $chosen
    estimate_parasitics -placement
  }
  set lines {}
  foreach corner $corners {
    lappend lines [format "%s %.1f ps" $corner [expr {$mean($corner) - [clock_arrival $sram_pin $corner]}]]
  }
  utl::info FLW 962 "[$inst getName] clocked from [$chosen getName], ahead of the registers by [join $lines {, }]"
  incr hung
}
utl::info FLW 963 "hung $hung SRAM clock pins on the clk tree"

# SMALL CLOCKS
# The tree builder can leave a clock with few registers on its port net. Such a clock gets one
# buffer, so that its registers are clocked through a tree like the others.
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && ![[[$term getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name ${port}_root -net_name ${port}_tree
    utl::info FLW 963 "$port drove $sinks registers without a tree; added ${port}_root"
  }
}
global_connect

# PORT BUDGETS FROM THE TREE
# The constraints are read again now that the clocks are propagated, so that the port delays
# count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

# The layout times scan_en for hold as well, so that the shift paths get their hold buffers
# here. Its setup is left to the shift mode, whose 10 ns period the functional clock can't show.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# RESET REMOVAL
# The shift mode times the reset ports like data, with removal checks at the synchronizer flops,
# while the functional constraints cut hold from them. The layout puts those checks back, so
# that the reset nets get their delay here.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports rst_n]
set_input_delay -min 0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]

# TIMING REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# TREE REPORT
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_skew > $report
report_clock_latency -include_internal_latency >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay min -from [get_ports {rst_n ring_rst_n}] -format end >> $report
