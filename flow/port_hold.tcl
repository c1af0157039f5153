source $::env(PRE_PORT_HOLD_TCL)

# INPUT HOLD ECO
# The write-link inputs reach their port registers through a single input buffer, and the
# estimates that the hold repairs work from put more than twice the extracted capacitance on
# those nets. Where the repair after global routing saw 20 ps of hold at FF, the routed layout
# kept as little as 1 ps. The routed layout is therefore timed here with extracted wires, and each
# input pin under PORT_HOLD_SLACK ps at FF gets a hold delay cell. No placed cell moves, and only
# the nets of the new cells are routed again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $::env(RESULTS_DIR)/port_hold.spef
write_spef $parasitics
read_spef $parasitics
file delete $parasitics

# REFERENCE EDGE
# The layout's input delays count from the register that was nearest the mean clock arrival
# when the tree was built. Sign-off takes the register nearest the mean in the routed layout, so
# the slack here is moved by the difference of their early arrivals at FF.
proc fast_arrival {pin} {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 921 "no clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  lappend arrivals [fast_arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {tcl::mathop::+ {*}$arrival}]] / (2.0 * [llength $arrivals])}]
set nearest ""
foreach arrival $arrivals {
  lassign $arrival early late
  set gap [expr {abs(($early + $late) / 2.0 - $mean)}]
  if {$nearest eq "" || $gap < $nearest} {
    set nearest $gap
    set reference $early
  }
}

set sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc]
set found [regexp {set_input_delay [^\n]*-clock \[get_clocks \{clk\}\] -min [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc] -> layout_pin]
close $sdc
if {!$found} {
  utl::error FLW 925 "no input delay of clk with a reference pin in 6_1_fill.sdc"
}
set shift [expr {[lindex [fast_arrival [get_pins $layout_pin]] 0] - $reference}]
utl::info FLW 926 [format "input delays count from %s, %.2f ps after the register nearest the mean at FF" $layout_pin $shift]

# PINS
set pins {}
foreach port [get_ports $::env(PORT_HOLD_INPUTS)] {
  if {[get_property $port direction] ne "input"} continue
  foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1] {
    set slack [expr {[get_property $path slack] - $shift}]
    if {$slack >= $::env(PORT_HOLD_SLACK)} continue
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $pins $name]} continue
    dict set pins $name $pin
    utl::info FLW 922 [format "%s: %.2f ps at FF from %s" $name $slack [get_full_name $port]]
  }
}

# PLACEMENT
# Each new cell goes beside its register, into a gap made by taking out the fillers in the
# register's row and the rows on either side, up to 2 um beyond its ends. Every other cell is
# locked while the new ones are legalized.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict lappend spacers [[$inst getBBox] yMin] $inst
  }
}

set fillers {}
set touched {}
set added 0
foreach {name pin} $pins {
  set term [sta::sta_to_db_pin $pin]
  set box [[$term getInst] getBBox]
  foreach row [list [expr {[$box yMin] - [$box dy]}] [$box yMin] [$box yMax]] {
    if {![dict exists $spacers $row]} continue
    set kept {}
    foreach inst [dict get $spacers $row] {
      set filler [$inst getBBox]
      if {[$filler xMax] < [$box xMin] - $reach || [$filler xMin] > [$box xMax] + $reach} {
        lappend kept $inst
        continue
      }
      dict set fillers [[$inst getMaster] getName] 1
      odb::dbInst_destroy $inst
    }
    dict set spacers $row $kept
  }
  lappend touched [$term getNet]
  insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins $pin \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name port_hold_$added -net_name port_hold_net_$added
  incr added
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# The nets that lost a register pin are routed again with the new ones. The router keeps every
# other wire unless it needs the room.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router reports the stacked macros of the memory derivative against each other, as it did
# in the route stage, so the count is held to that stage's.
proc violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set report $::env(REPORTS_DIR)/port_hold_drc.rpt
detailed_route -output_drc $report -verbose 0
set before [violations $::env(REPORTS_DIR)/5_route_drc.rpt]
if {[violations $report] > $before} {
  utl::error FLW 924 "the route of the hold delay cells left [violations $report] violations, the route stage $before; see $report"
}

filler_placement [lsort [dict keys $fillers]]
check_placement
global_connect
check_antennas

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
read_spef $parasitics
file delete $parasitics
set worst ""
foreach {name pin} $pins {
  set path [find_timing_paths -to $pin -path_delay min -corner fast]
  set slack [expr {[get_property $path slack] - $shift}]
  set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
}
if {$added > 0} {
  utl::info FLW 923 [format "%d hold delay cells at input pins, worst of them %.2f ps at FF after routing" $added $worst]
  if {$worst < $::env(PORT_HOLD_SLACK)} {
    utl::warn FLW 927 [format "a pin with a hold delay cell keeps %.2f ps at FF, under %s" $worst $::env(PORT_HOLD_SLACK)]
  }
} else {
  utl::info FLW 923 "no input pin under $::env(PORT_HOLD_SLACK) ps at FF"
}
