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

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# The clock port behind a net, through the buffers and inverters of the tree.
proc clock_port {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# LEAF BUFFERS
# A leaf is a cell of the tree that drives register clock pins.
set leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set driver [driver_of [$pin getNet]]
  if {$driver eq ""} continue
  set leaf [$driver getInst]
  if {[dict exists $leaves $leaf]} continue
  dict set leaves $leaf [clock_port [$pin getNet]]
}

# SRAM CLOCK PINS
# Each macro gets a buffer of the leaf's own cell beside its clock pin, fed from the same net as
# the nearest clk leaf, so that the macro is clocked with the registers around it.
set hung 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} continue
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  dict for {leaf clock} $leaves {
    if {$clock ne "clk"} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 961 "no clk leaf buffer for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_$hung]
  set net [odb::dbNet_create $block sram_clock_net_$hung]
  [input_of $buffer] connect [[input_of $nearest] getNet]
  [output_of $buffer] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr hung
}
utl::info FLW 962 "hung $hung SRAM clock pins on the clk tree"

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
