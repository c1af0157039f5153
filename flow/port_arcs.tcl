# SHORTEST PORT PATHS THROUGH ARCS BETWEEN OUTPUT PINS
# A full adder's sum output also has timing arcs from the adder's own carry output. The timer
# follows them, but the writer of the hand-off timing model does not, so where an input's
# shortest path runs through such an arc the model's hold time for that input comes out short:
# on the speed grade a falling wr_valid reached the write credit register 5 ps sooner through
# the carry output than through the adder's input-to-sum arcs, and the model's hold time was 5
# to 6 ps under the timer's at each corner. Before global routing, this step finds each input
# whose shortest path at either corner, for either edge, runs from one output pin of a cell to
# another, and puts a hold delay cell ahead of that cell's input on the path. The shortest path
# of that input then runs elsewhere, where the model and the timer agree. It repeats until no
# input's shortest path runs through such an arc.
set delay_cell $::env(PORT_ARC_DELAY_CELL)

# The input pin ahead of the first arc between two output pins of one cell on a path, or ""
proc output_arc_input {path_end} {
  set points [get_property $path_end points]
  for {set i 2} {$i < [llength $points]} {incr i} {
    set from [get_property [lindex $points [expr {$i - 1}]] pin]
    set to [get_property [lindex $points $i] pin]
    if {[get_property $from is_port] || [get_property $to is_port]} continue
    if {[get_property $from direction] ne "output" || [get_property $to direction] ne "output"} continue
    if {[get_full_name [get_cells -of_objects $from]] ne [get_full_name [get_cells -of_objects $to]]} continue
    return [get_property [lindex $points [expr {$i - 2}]] pin]
  }
  return ""
}

set inserted 0
set rounds 0
while 1 {
  estimate_parasitics -placement
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach corner {slow fast} {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min -corner $corner] {
          set pin [output_arc_input $path_end]
          if {$pin eq ""} continue
          set name [get_full_name $pin]
          utl::info FLW 981 "[get_full_name $port] $edge at $corner: shortest path through [get_full_name [get_cells -of_objects $pin]] between two of its outputs, delay cell at $name"
          dict set found $name 1
        }
      }
    }
  }
  if {[dict size $found] == 0} break
  incr rounds
  if {$rounds > 4} {
    utl::error FLW 982 "shortest input paths still run through arcs between output pins after 4 rounds"
  }
  foreach name [dict keys $found] {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name port_arc_hold_$inserted -net_name port_arc_hold_net_$inserted
    incr inserted
  }
  detailed_placement
  check_placement
}
utl::info FLW 983 "$inserted delay cells in $rounds rounds ahead of arcs between output pins"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
