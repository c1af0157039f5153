set block [ord::get_db_block]

proc timing_pin {term} {
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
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

# TRUNK BUFFERS
# With CLOCK_TRUNK_BUFFER set, every tree buffer that drives only other tree buffers and gates
# takes that cell. The tree builder sizes its upper levels for its own estimate, and the grade's
# first tree drove 34 fF from an x12 buffer at the second level, which every register waits for.
if {[info exists ::env(CLOCK_TRUNK_BUFFER)] && $::env(CLOCK_TRUNK_BUFFER) ne ""} {
  set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set trunks 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq [$trunk_master getName]} continue
    set output [$inst findITerm Y]
    set leaf 0
    foreach term [[$output getNet] getITerms] {
      if {$term eq $output} continue
      set load [$term getInst]
      if {![string match clkbuf_* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      $inst swapMaster $trunk_master
      incr trunks
    }
  }
  utl::info FLW 966 "$trunks trunk buffers of the clock trees made $::env(CLOCK_TRUNK_BUFFER)"
}

# EARLY SINKS
# Leads at both corners against the registers' mean arrival, for the run record.
estimate_parasitics -placement
foreach corner {slow fast} {
  set mean($corner) [mean_register_arrival $corner]
}
proc lead {pin corner} {
  upvar 1 mean mean
  return [expr {$mean($corner) - [clock_arrival $pin $corner]}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [timing_pin [$inst findITerm clk]]
  utl::info FLW 962 [format "%s clocked ahead of the registers by slow %.1f ps, fast %.1f ps" \
    [$inst getName] [lead $pin slow] [lead $pin fast]]
}
foreach corner {slow fast} {
  set leads($corner) {}
}
foreach inst [$block getInsts] {
  if {![regexp $::env(PORT_REGISTERS) [string map {\\ {}} [$inst getName]]]} continue
  set pin [timing_pin [$inst findITerm CLK]]
  foreach corner {slow fast} {
    lappend leads($corner) [lead $pin $corner]
  }
}
foreach corner {slow fast} {
  set sorted [lsort -real $leads($corner)]
  utl::info FLW 965 [format "%d port registers clocked ahead of the registers at %s by %.1f to %.1f ps, %.1f on average" \
    [llength $sorted] $corner [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
}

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

# SCAN ORDER
source $::env(FLOW_SCRIPTS)/scan_order.tcl

# PORT BUDGETS FROM THE TREE
# The constraints are read again now that the clocks are propagated, so that the port delays
# count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

# The layout times scan_en for hold as well, so that the shift paths get their hold buffers
# here. Its setup is left to the shift mode, whose 10 ns period the functional clock can't show.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# Scan inputs take data only in the shift mode, at 10 ns, where sign-off times them, and the
# chains are stitched by clock branch, not by distance. With scan_en free here, their setup
# would otherwise be repaired at the functional period.
set_false_path -setup -to [get_pins */SI]

# RESET REMOVAL
# The shift mode times the reset ports like data, with removal checks at the synchronizer flops,
# while the functional constraints cut hold from them. The layout puts those checks back, so
# that the reset nets get their delay here.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports rst_n]
set_input_delay -min 0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]

# With TEST_MODE_HOLD set, test_mode is left free for hold too. The shift mode does not hold
# test_mode, so it times the synchronizers' bypass from each reset port straight to the
# registers that the bypass resets, which the functional constraints turn off.
if {[info exists ::env(TEST_MODE_HOLD)] && $::env(TEST_MODE_HOLD)} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -setup -from [get_ports test_mode]
}

# FLAG PATHS
# Late change 1 needs 120 ps of setup slack at SS on every path from the tracker's flags. The
# layout times those paths against a limit FLAG_SETUP_MARGIN ps under the clock's, which the
# repairs of the later stages keep too; sign-off times them against the clock alone.
set flag_registers [get_cells {u_tracker.expired_q* u_tracker.full_q*}]
set flag_limit [expr {[get_property [get_clocks clk] period] - 30 - $::env(FLAG_SETUP_MARGIN)}]
set_max_delay $flag_limit -from $flag_registers

# SETUP REPAIR
# With TREE_SETUP_REPAIR set to 0, setup is first repaired on the global routes, whose wires
# the repair then times, and the tree's placement estimate is used for hold alone.
estimate_parasitics -placement
if {![info exists ::env(TREE_SETUP_REPAIR)] || $::env(TREE_SETUP_REPAIR)} {
  repair_timing_helper -setup
}

# HOLD REPAIR AT BOTH CORNERS
repair_timing_helper -hold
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
