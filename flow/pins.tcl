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
if {[info exists ::env(PIN_REFERENCE_LEF)] && $::env(PIN_REFERENCE_LEF) ne ""} {
  set reference [open $::env(PIN_REFERENCE_LEF)]
  set pin ""
  set placed 0
  foreach line [split [read $reference] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set layer "" }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $pin ni {VDD VSS}} {
          lassign [lrange $words 1 4] x_min y_min x_max y_max
          place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
            -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
          incr placed
        }
        set pin ""
      }
    }
  }
  close $reference
  set expected [expr {[llength [$block getBTerms]] - 2}]
  if {$placed != $expected} {
    utl::error FLW 953 "$placed pins placed from $::env(PIN_REFERENCE_LEF), $expected expected"
  }
}
