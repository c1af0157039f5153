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
read_verilog $::env(NETLIST)
link_design rainwater_pb
read_spef $::env(SPEF)

# CONSTRAINTS AS THE MODEL SEES THEM
# The timing model leaves the input drivers, the port delays and the clock uncertainty to the
# top, so those lines of the delivered SDC are dropped. Each input then gets a zero delay from
# the clock edge at its clock port, and its constraint is read off the slack.
set kept {}
set clocks {}
set constant {}
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port]} {
    dict set constant $port 1
  }
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set clocks $port $clock 1
  } elseif {![regexp {^(set_input_delay|set_driving_cell|set_clock_uncertainty) } $line]} {
    lappend kept $line
  }
}
close $sdc
set model_sdc [file rootname $::env(OUT)].sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $model_sdc
dict for {port names} $clocks {
  foreach clock [dict keys $names] {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

# SETUP AND HOLD AT EACH INPUT
# Setup is the period less the setup slack, and hold the negative hold slack, for a rising and a
# falling input. An input without a path of that kind, or held by case analysis, gets a dash.
proc slack {port edge side} {
  if {[dict exists $::constant [get_name $port]]} {
    return ""
  }
  set value [get_property $port slack_${side}_$edge]
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}
set out [open $::env(OUT) w]
puts $out "port\tclock\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach port [lsort -dictionary [dict keys $clocks]] {
  foreach clock [dict keys [dict get $clocks $port]] {
    set period [get_property [get_clocks $clock] period]
    set row [list $port $clock]
    foreach edge {rise fall} {
      set value [slack [get_ports $port] $edge max]
      lappend row [expr {$value eq "" ? "-" : [format %.2f [expr {$period - $value}]]}]
    }
    foreach edge {rise fall} {
      set value [slack [get_ports $port] $edge min]
      lappend row [expr {$value eq "" ? "-" : [format %.2f [expr {-$value}]]}]
    }
    puts $out [join $row \t]
  }
}
close $out
