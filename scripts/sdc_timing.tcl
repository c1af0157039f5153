set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

# DELIVERED OR REFERENCE
# The delivered constraints are read as the chip team reads them, on the delivered netlist with
# no helper. The reference is the project's own SDC on the final DEF, with the port delays
# counted from the mean clock arrival as sign-off counts them.
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design rainwater_pb
  read_spef $::env(SPEF)
  with_output_to_variable messages {read_sdc $::env(SDC)}
} else {
  foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef $::env(SRAM_MACRO).lef] {
    read_lef $platform/lef/$lef
  }
  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  with_output_to_variable messages {read_sdc $::env(SDC)}
  set_propagated_clock [all_clocks]
}

# FIGURES
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
set out [open $::env(OUT) w]
puts $out "warnings\t[llength $warnings]"
foreach warning $warnings {
  puts $out "warning\t$warning"
}
puts $out [format "setup\t%.2f" [worst_slack -max]]
puts $out [format "hold\t%.2f" [worst_slack -min]]
close $out
