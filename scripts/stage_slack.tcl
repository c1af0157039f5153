set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_def $::env(DEF)

# PARASITICS AND CLOCKS
# A placed design is timed with placement estimates and ideal clocks, a routed one with its
# extracted wires and propagated clocks.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  read_sdc $::env(SDC)
}

# WORST SETUP SLACK BY STAGE
# Each register-to-register endpoint is put in the stage of the unit that holds it.
set stages {
  decoder {^u_decoder\.}
  tracker {^u_tracker\.}
  {banks and SRAM inputs} {^g_bank}
  encoder {^u_encoder\.}
  {write link} {^u_write_in\.}
  commit {^u_commit\.}
  {registers and ring} {^u_csr|^u_ring}
}
set out [open $::env(OUT) w]
puts $out "stage\tslack_ps\tstartpoint\tendpoint"
foreach {stage pattern} $stages {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp $pattern $end] || [string match *scan* $start]} continue
    set worst [list [format %.1f [get_property $path slack]] $start $end]
    break
  }
  if {$worst eq ""} {
    puts $out "$stage\t-\t-\t-"
  } else {
    puts $out "$stage\t[join $worst \t]"
  }
}
close $out
