set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef

# Both corners of sign-off are read, so that the port reference below can be measured at each.
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $lib_dir/$::env(SRAM_MACRO).lib
}
read_def $::env(DEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# RESOLVED CONSTRAINTS
# With the tree marked as built, each port delay counts from the register clock pin nearest
# the mean arrival, and write_sdc names that pin, so the file needs no helper. With both
# corners read, the pin is the one whose larger distance from the mean at SS and at FF is the
# least, since a chip times the one file at every corner. Chosen at SS alone, the memory
# derivative's pin came 4.5 ps off the mean at FF, and the views check read hold there 4.5 ps
# away from the project's constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)

# With two corners read, the timer names the slow library in every driving cell and writes the
# SRAM's derates once for each corner's copy of its library. The project's constraints name no
# library, and a chip reads the file at every corner, so the library goes and each derate is kept once.
set file [open $::env(OUT)]
set lines [split [read $file] \n]
close $file
set kept {}
set seen {}
foreach line $lines {
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set file [open $::env(OUT) w]
puts -nonewline $file [join $kept \n]
close $file
