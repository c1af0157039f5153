read_db $::env(A0_ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [llength [$block getInsts]]

# ROUTING LAYERS
# As in the A0 route: signals on M2 to M7, clocks from M4, a quarter of each layer held back,
# and the reserved M7 tracks kept free (eco/reserved_tracks.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] reserved_tracks.tcl]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# SPARE CELLS
# A spare gate is free while its output is unconnected, and a spare flop while its D is tied.
# The group's tie net holds every input that a change leaves unused.
set touched {}
set used {}

# A register is a flop whose name matches; a tie cell can carry its register's name too.
proc register {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_spare {pattern free_pin x y} {
  global block
  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set net [[$inst findITerm $free_pin] getNet]
    if {$free_pin eq "Y" && $net ne "NULL"} continue
    if {$free_pin eq "D" && ![string match spare_*_low [$net getName]]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 960 "no free spare matching $pattern"
  }
  return $best
}

# Spares and their tie nets are dont_touch, which also bars new connections, so the flag is
# lifted for the edit and set again after it.
proc move_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    lappend touched $old
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend touched $net
}

# Wires a free spare gate of the given kind near x y, with its inputs on the given nets, and
# returns the new net on its output.
proc spare_gate {kind x y output inputs} {
  global block used
  set gate [nearest_spare "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" Y $x $y]
  set net [odb::dbNet_create $block $output]
  move_pin [$gate findITerm Y] $net
  dict for {pin input} $inputs {
    move_pin [$gate findITerm $pin] $input
  }
  lappend used [$gate getName]
  return $net
}

# CHANGES
foreach change $::env(A1_CHANGES) {
  set used {}
  source [file join [file dirname [info script]] a1_$change.tcl]
  utl::info FLW 961 "$change: [llength $used] spare cells: [lsort $used]"
}

# ROUTING
# Each net whose pins changed loses its wires and is routed again. detailed_route keeps the
# other wires, but may move them to make room. Vias to cell pins stay inside the M1 pin shapes,
# and ECO_ROUTE_ARGS keeps the router from curing antennas with new cells, which a metal-only
# change cannot place.
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 962 "$rerouted nets to route again"
global_route -end_incremental
detailed_route {*}$::env(ECO_ROUTE_ARGS) -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $::env(A1_REPORTS)/eco_drc.rpt -verbose 1
check_antennas
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 969 "the route changed the cell count from $cells to [llength [$block getInsts]]"
}

write_db $::env(A1_ODB)
