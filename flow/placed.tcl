# PLACED DESIGN FOR SIGN-OFF
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING AT THE SLOW CORNER
# Ideal clocks, placement parasitics, and the SDC's derates and uncertainty.
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set tracker_registers [get_cells -quiet -filter "ref_name =~ SDFH*" u_tracker.*]
set loop [lindex [find_timing_paths -from $tracker_registers -to $tracker_registers -path_delay max] 0]
set channel [open $report w]
puts $channel "tracker loop slack [get_property $loop slack]"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -from $tracker_registers -to $tracker_registers -path_delay max -fields {fanout cap} -digits 1 >> $report
