set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CENTRE CHANNEL
# The channel between banks 2 and 3 carries the north and south pins.
set channel_left 0
set channel_right 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {g_bank\[2\]*} $name]} {
    set channel_left [expr {max($channel_left, [$box xMax] / double($dbu))}]
  }
  if {[string match {g_bank\[3\]*} $name]} {
    set channel_right [expr {min($channel_right, [$box xMin] / double($dbu))}]
  }
}
set margin 2.0
set channel [format "%.2f-%.2f" [expr {$channel_left + $margin}] [expr {$channel_right - $margin}]]
set centre [expr {($channel_left + $channel_right) / 2}]

# WRITE LINK, WEST
set_io_pin_constraint -region left:* -pin_names [get_ports {wr_valid wr_ready wr_addr[*] wr_data[*]}]

# READ DATA, EAST
set_io_pin_constraint -region right:* -pin_names [get_ports {rd_valid rd_data[*] rd_tag[*]}]

# REQUEST, COMMIT, CLOCK AND RESET, NORTH
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre - 1}] [expr {$centre + 1}]] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region top:$channel -pin_names [get_ports {req_valid req_ready req_addr[*] req_tag[*] commit_valid commit_addr[*]}]

# RING AND TEST, SOUTH
set_io_pin_constraint -region bottom:$channel -pin_names [get_ports {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] ring_ready scan_en test_mode scan_in[*] scan_out[*]}]

# PINS OF A REFERENCE ABSTRACT
# A speed grade drops into A0's sites, so with PIN_REFERENCE_LEF set each signal pin is placed
# on the layer and at the centre of its shape in that abstract. The pin placer leaves placed
# pins where they are.
# A narrower level (PIN_REFERENCE_NARROW = 1) keeps the west pins in place and the east pins at
# the same distance from the east edge, and moves the north and south pins as one group, in
# their order and spacing, over its own B2|B3 channel. The move is a whole number of M5 pitches,
# so the pins stay on their tracks.
if {[info exists ::env(PIN_REFERENCE_LEF)] && $::env(PIN_REFERENCE_LEF) ne ""} {
  set reference [open $::env(PIN_REFERENCE_LEF)]
  set pin ""
  set pins {}
  foreach line [split [read $reference] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { set reference_width [lindex $words 1]; set reference_height [lindex $words 3] }
      PIN { set pin [lindex $words 1]; set layer "" }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $pin ni {VDD VSS}} {
          lassign [lrange $words 1 4] x_min y_min x_max y_max
          lappend pins [list $pin $layer [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}] $y_min $y_max]
        }
        set pin ""
      }
    }
  }
  close $reference

  set narrow [expr {[info exists ::env(PIN_REFERENCE_NARROW)] && $::env(PIN_REFERENCE_NARROW)}]
  set shift 0.0
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  if {$narrow} {
    set low 1e9
    set high -1e9
    foreach entry $pins {
      lassign $entry name layer x y y_min y_max
      if {$y_min <= 0 || $y_max >= $reference_height} {
        set low [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
      }
    }
    set pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
    set shift [expr {round(($centre - ($low + $high) / 2.0) / $pitch) * $pitch}]
    utl::info FLW 954 [format "north and south pins moved by %.3f um, to x %.3f to %.3f" $shift [expr {$low + $shift}] [expr {$high + $shift}]]
  }

  set placed 0
  set edges {west 0 east 0 north 0 south 0}
  foreach entry $pins {
    lassign $entry name layer x y y_min y_max
    if {$y_min <= 0 || $y_max >= $reference_height} {
      set x [expr {$x + $shift}]
      dict incr edges [expr {$y_min <= 0 ? "south" : "north"}]
    } elseif {$x > $reference_width / 2} {
      set x [expr {$die_width - ($reference_width - $x)}]
      dict incr edges east
    } else {
      dict incr edges west
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary -location [list $x $y]
    incr placed
  }
  set expected [expr {[llength [$block getBTerms]] - 2}]
  if {$placed != $expected} {
    utl::error FLW 953 "$placed pins placed from $::env(PIN_REFERENCE_LEF), $expected expected"
  }
  utl::info FLW 955 "pins placed from the reference by edge: $edges"
}
