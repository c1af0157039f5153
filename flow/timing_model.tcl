set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef

# ONE CORNER
# Each corner's model is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output times.
set tag $::env(CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_def $::env(DEF)
read_spef $::env(SPEF)

# The constraints come without their input drivers, which would otherwise be counted into every
# arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name rainwater_pb_[string tolower $tag] $::env(LIBERTY)
