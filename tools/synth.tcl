set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(SYNTH_DIR)
file mkdir $out

# LIBRARIES
# The sequential RVT file goes first because it sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

# CELLS
# Flops must map to DFFHQN, whose scan twin SDFH replaces it after the floorplan.
# SLVT is left to timing repair in layout, which keeps its share small.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# flags and status bits that the metal-only changes reuse are in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top rainwater_pb -parameter WQ_DEPTH=$::env(WQ_DEPTH) {*}$::env(RTL_FILES)
# The level's functional constraints: A0's, or a speed grade's (SYNTH_SDC).
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/rainwater_pb_func.sdc"}]
read_sdc -read_dir /opt/signoff [file join $root $sdc]
set_thread_count $::env(THREADS)

# BUILD
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/rainwater_pb.v
