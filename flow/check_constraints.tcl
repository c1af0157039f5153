set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_verilog $::env(NETLIST)
link_design rainwater_pb

# STRICT QUERIES
# Each object query in the constraints must match something. The queries are wrapped while
# the file is sourced, so that an empty match stops the run with the query that made it.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::strict_$query
  proc $query {args} [format {
    set found [::strict_%1$s {*}$args]
    if {[llength $found] == 0} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
source $::env(SDC)
foreach query $queries {
  rename $query {}
  rename ::strict_$query $query
}

# ENDPOINTS
with_output_to_variable gaps {check_setup}
puts $gaps
if {[regexp {There are ([0-9]+) unconstrained endpoints} $gaps -> count]} {
  error "$count endpoints are unconstrained"
}
puts "constraints of $::env(SDC) match the design"
