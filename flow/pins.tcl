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
