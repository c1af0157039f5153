set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# WHOLE DESIGN AT SS
puts [format "DESIGN setup WNS %.1f ps, TNS %.1f ps, hold at SS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# FLAG PATHS
# Each expired and full flag on its own, then every tracker register to every other.
foreach flag [get_cells {u_tracker.expired_q* u_tracker.full_q*}] {
  set paths [find_timing_paths -from $flag -path_delay max]
  puts "FLAG [get_full_name $flag]: [worst $paths]"
}
set tracker {}
foreach register [all_registers -cells] {
  if {[string match u_tracker.* [get_full_name $register]]} {
    lappend tracker $register
  }
}
set loop [find_timing_paths -from $tracker -to $tracker -path_delay max]
puts "LOOP [llength $tracker] tracker registers: [worst $loop]"
report_checks -from $tracker -to $tracker -path_delay max -fields {fanout cap slew} -digits 1

# NEW NETS
# Setup and hold through every net that the changes added.
set added [get_nets -quiet a1_*]
if {[llength $added] > 0} {
  puts "LOOP through the added nets, setup: [worst [find_timing_paths -through $added -path_delay max]]"
  puts "LOOP through the added nets, hold at SS: [worst [find_timing_paths -through $added -path_delay min]]"
  report_checks -through $added -path_delay max -fields {fanout cap slew} -digits 1
}
