read_db $::env(REVB_PLACE_ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# ROUTING LAYERS
# As in the A0 route: signals on M2 to M7, clocks from M4, a quarter of each layer held back,
# and the reserved M7 tracks kept free (eco/reserved_tracks.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] reserved_tracks.tcl]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# NETS TO ROUTE AGAIN
# Each net whose pins changed in the place stage loses its wires. Its pins are connected again
# inside the incremental route, which routes only the nets that it sees change, with the
# dont_touch flags lifted for that. detailed_route
# keeps the other wires, but may move them to make room.
set file [open $::env(REVB_REPORTS)/touched_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "net $name of the place stage is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $inst_kept
  }
  $net setDoNotTouch $kept
  incr rerouted
}
utl::info FLW 962 "$rerouted nets to route again"
global_route -end_incremental

# Vias to cell pins stay inside the M1 pin shapes, and the router cures antennas with metal
# alone, as in A1's route.
detailed_route {*}$::env(ECO_ROUTE_ARGS) -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $::env(REVB_REPORTS)/route_drc.rpt -verbose 1
check_antennas
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 969 "the route changed the cell count from $cells to [llength [$block getInsts]]"
}

write_db $::env(REVB_ODB)
