# CONSTRAINT CHECK
# The flow stops on an endpoint that no constraint reaches.
with_output_to_variable gaps {check_setup}
if {[regexp {There are ([0-9]+) unconstrained endpoints} $gaps -> count]} {
  utl::error FLW 951 "$count endpoints are unconstrained"
}

# SUPPLY CHECK
# Every supply pin of every cell is on its net, and each net's shapes reach its M9 pins.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 952 "$loose supply pins are not connected"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING REPAIR
# Setup is repaired at placement to PLACE_SETUP_MARGIN; the bank-choice loop's 120 ps are
# held from the tree on (clock_tree.tcl). Repair may reach for LVT and SLVT cells, but not
# for the cells that the platform bars (this step runs in a session of its own).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
check_placement
estimate_parasitics -placement

# PLACED DESIGN FOR SIGN-OFF
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING AT THE SLOW CORNER
# Ideal clocks, placement parasitics, and the SDC's derates and uncertainty.
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set tracker_registers [get_cells -quiet -filter "ref_name =~ SDFH*" u_tracker.*]
set loop [lindex [find_timing_paths -from $tracker_registers -to $tracker_registers -path_delay max] 0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open $report w]
puts $channel "tracker loop slack [get_property $loop slack]"
puts $channel "cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -from $tracker_registers -to $tracker_registers -path_delay max -fields {fanout cap} -digits 1 >> $report
