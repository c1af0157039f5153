# SLEW MARGIN AT GLOBAL ROUTE
# The repair after global routing keeps the slew limit with GRT_SLEW_MARGIN percent in hand,
# because detailed routing can add a few percent to a long net's estimated slew. The repairs at
# placement keep no margin: there one of 10% grew the cells by 2% and moved the clock tree.
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}

source $::env(FLOW_SCRIPTS)port_arcs.tcl
