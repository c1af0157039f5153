set odb $::env(ODB)
set log $::env(LOG)
set out_file $::env(OUT)
file delete -force $out_file
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# GCELL GRID
# The global router leaves each layer's capacity and usage on the gcell grid of the database.
# The usage counts the derating and the obstructions as used tracks.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 992 "$odb holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns_x [llength $grid_x]
set rows_y [llength $grid_y]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# MACRO COLUMNS AND ROWS
set banks {}
set south_top ""
set north_bottom ""
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_bank\[([0-9]+)\]\.u_bank\..*\.u_macro(_low|_high)?$} $name -> bank]} {
    utl::error FLW 993 "macro $name names no bank"
  }
  set box [$inst getBBox]
  dict lappend banks $bank [$box xMin] [$box xMax]
  if {[$box yMax] <= $core_middle} {
    set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
  } elseif {[$box yMin] >= $core_middle} {
    set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
  } else {
    utl::error FLW 993 "macro $name straddles the middle of the core"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5} || $south_top eq "" || $north_bottom eq ""} {
  utl::error FLW 993 "expected banks B0 to B5 in a north and a south row, found [lsort -integer [dict keys $banks]]"
}

# BANDS ACROSS THE DIE
# West to east: the west region, each bank column, the pin channel or pair gap after it, and
# the east region. Each band is {name kind west east}.
set bands {}
set west [$die xMin]
for {set bank 0} {$bank < 6} {incr bank} {
  set sides [lsort -integer [dict get $banks $bank]]
  set column_west [lindex $sides 0]
  set column_east [lindex $sides end]
  if {$column_west < $west} {
    utl::error FLW 993 "bank columns do not run from B0 in the west to B5 in the east"
  }
  if {$bank == 0} {
    lappend bands [list "west region" side $west $column_west]
  } elseif {$bank % 2} {
    lappend bands [list "pin channel B[expr {$bank - 1}]|B$bank" channel $west $column_west]
  } else {
    lappend bands [list "pair gap B[expr {$bank - 1}]|B$bank" gap $west $column_west]
  }
  lappend bands [list "B$bank" bank $column_west $column_east]
  set west $column_east
}
lappend bands [list "east region" side $west [$die xMax]]

proc band_at {x} {
  upvar #0 bands bands
  foreach band $bands {
    if {$x < [lindex $band 3]} {
      return $band
    }
  }
  return [lindex $bands end]
}

# REGIONS
# Outside the middle channel a bank column counts as the macro row it crosses; inside it every
# band is a region of its own.
set regions {}
foreach band $bands {
  lassign $band name kind
  if {$kind ne "bank"} {
    lappend regions $name
  }
}
lappend regions "north row macros" "south row macros"
foreach band $bands {
  lappend regions "middle channel, [lindex $band 0]"
}

proc region_at {x y} {
  upvar #0 south_top south_top north_bottom north_bottom
  lassign [band_at $x] name kind
  if {$y >= $south_top && $y < $north_bottom} {
    return "middle channel, $name"
  }
  if {$kind eq "bank"} {
    return [expr {$y < $south_top ? "south row macros" : "north row macros"}]
  }
  return $name
}

# EDGE PLACES
# Entry (x, y) of a horizontal layer is the edge from gcell x to x + 1, of a vertical layer the
# edge from row y to y + 1. An edge counts in the region of its midpoint.
for {set x 0} {$x < $columns_x} {incr x} {
  set edge_x(HORIZONTAL,$x) [lindex $grid_x [expr {$x + 1}]]
  set edge_x(VERTICAL,$x) [expr {([lindex $grid_x $x] + [lindex $grid_x [expr {$x + 1}]]) / 2}]
}
for {set y 0} {$y < $rows_y} {incr y} {
  set edge_y(HORIZONTAL,$y) [expr {([lindex $grid_y $y] + [lindex $grid_y [expr {$y + 1}]]) / 2}]
  set edge_y(VERTICAL,$y) [lindex $grid_y [expr {$y + 1}]]
}

# LAYERS
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set capacity 0
  for {set x 0} {$x < $columns_x && !$capacity} {incr x} {
    for {set y 0} {$y < $rows_y} {incr y} {
      if {[$grid getCapacity $layer $x $y] > 0} {
        set capacity 1
        break
      }
    }
  }
  if {$capacity} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  utl::error FLW 992 "the gcell grid of $odb has no capacity on any layer"
}
set layer_names [lmap layer $layers {$layer getName}]

# OVERFLOW COUNT
# Counts the edges whose usage exceeds their capacity, by region and layer, and keeps each
# edge's free tracks in free($mode) for the comparison between the two counts.
proc count_overflow {mode} {
  upvar #0 layers layers columns_x columns_x rows_y rows_y edge_x edge_x edge_y edge_y \
    edges edges tracks tracks free free
  set grid [[ord::get_db_block] getGCellGrid]
  foreach layer $layers {
    set name [$layer getName]
    set direction [$layer getDirection]
    set spare {}
    for {set x 0} {$x < $columns_x} {incr x} {
      for {set y 0} {$y < $rows_y} {incr y} {
        set over [expr {int([$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y])}]
        lappend spare [expr {-$over}]
        if {$over > 0} {
          set region [region_at $edge_x($direction,$x) $edge_y($direction,$y)]
          incr edges($mode,$region,$name)
          incr tracks($mode,$region,$name) $over
        }
      }
    }
    lappend free($mode) $spare
  }
}

array set edges {}
array set tracks {}
count_overflow derated

# TRACK CAPACITY
# With the layer adjustments at zero an incremental update rebuilds the capacities and keeps
# every route, because no net has changed. An edge that loses free tracks means the router
# moved wires, and the count would then belong to another route.
set_global_routing_layer_adjustment [lindex $layer_names 0]-[lindex $layer_names end] 0
global_route -start_incremental
global_route -end_incremental -allow_congestion
count_overflow real
foreach derated_layer $free(derated) real_layer $free(real) name $layer_names {
  foreach before $derated_layer after $real_layer {
    if {$after < $before} {
      utl::error FLW 994 "an edge on $name has fewer free tracks without the derating than with it, so the routes changed"
    }
  }
}

# ROUTER TOTAL
# The stock flow closes the log with the checksum of the database that the step wrote, and the
# last total of the router is the one of that database.
if {![file readable $log]} {
  utl::error FLW 995 "no log $log"
}
set file [open $log]
set lines [split [read $file] \n]
close $file
set checksum ""
set index [lsearch -glob $lines "*sha1sum .odb*"]
if {$index >= 0} {
  set checksum [lindex [lindex $lines [expr {$index + 1}]] end]
}
set actual [string range [lindex [exec sha1sum $odb] 0] 0 19]
if {$checksum ne $actual} {
  utl::error FLW 995 "$log closes with database checksum '$checksum', not that of $odb ($actual)"
}
if {![info exists ::env(ROUTER_TOTAL_PATTERN)] || $::env(ROUTER_TOTAL_PATTERN) eq ""} {
  utl::error FLW 995 "ROUTER_TOTAL_PATTERN is not set, so the router's total cannot be read"
}
set router ""
foreach line $lines {
  if {[regexp $::env(ROUTER_TOTAL_PATTERN) $line -> router_edges router_tracks router_short]} {
    set router [list $router_edges $router_tracks [expr {$router_short eq "" ? 0 : $router_short}]]
  }
}
if {$router eq ""} {
  utl::error FLW 995 "$log holds no total of the global router"
}

# TABLES
set report {}
lappend report "Database $odb"
lappend report "Router log $log"
lappend report [format "Gcell grid %d x %d, %s um; layers %s" $columns_x $rows_y \
  [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] [join $layer_names " "]]
lappend report ""
lappend report [format "%-28s %10s %10s" "Band" "west (um)" "east (um)"]
foreach band $bands {
  lassign $band name kind west east
  lappend report [format "%-28s %10s %10s" $name [microns $west] [microns $east]]
}
lappend report [format "Middle channel from %s to %s um; south row below, north row above" \
  [microns $south_top] [microns $north_bottom]]

set totals {}
foreach mode {derated real} title {"Gcell edges over the derated capacity" "Gcell edges over the track capacity, without the derating"} {
  lappend report "" $title
  set header [format "%-36s" Region]
  foreach layer $layers {
    append header [format " %6s" "[$layer getName] [string index [$layer getDirection] 0]"]
  }
  append header [format " %7s %7s" edges tracks]
  lappend report $header
  set column_edges {}
  set all_edges 0
  set all_tracks 0
  foreach region $regions {
    set line [format "%-36s" $region]
    set region_edges 0
    set region_tracks 0
    foreach name $layer_names {
      set count [expr {[info exists edges($mode,$region,$name)] ? $edges($mode,$region,$name) : 0}]
      append line [format " %6d" $count]
      dict incr column_edges $name $count
      incr region_edges $count
      if {[info exists tracks($mode,$region,$name)]} {
        incr region_tracks $tracks($mode,$region,$name)
      }
    }
    append line [format " %7d %7d" $region_edges $region_tracks]
    lappend report $line
    incr all_edges $region_edges
    incr all_tracks $region_tracks
  }
  set line [format "%-36s" total]
  foreach name $layer_names {
    append line [format " %6d" [dict get $column_edges $name]]
  }
  append line [format " %7d %7d" $all_edges $all_tracks]
  lappend report $line
  dict set totals $mode [list $all_edges $all_tracks]
}

# CHECK AGAINST THE ROUTER
lassign $router router_edges router_tracks router_short
lassign [dict get $totals derated] derated_edges derated_tracks
lassign [dict get $totals real] real_edges
set match [expr {$derated_edges == $router_edges && $derated_tracks == $router_tracks && $real_edges == $router_short}]
lappend report ""
lappend report "Router's total: $router_edges edges over the derated capacity by $router_tracks tracks, $router_short over the track capacity"
lappend report [format "%s counted %d edges by %d tracks over the derated capacity, %d over the track capacity" \
  [expr {$match ? "PASS" : "FAIL"}] $derated_edges $derated_tracks $real_edges]

set file [open $out_file w]
puts $file [join $report \n]
close $file
puts [join $report \n]
if {!$match} {
  utl::error FLW 996 "the counted totals differ from the router's"
}
