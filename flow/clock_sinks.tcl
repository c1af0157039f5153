set block [ord::get_db_block]

# SRAM CLOCK PINS
# The macros are taken off the clock while the tree is built, and clock_tree.tcl hangs them on
# the register tree afterwards. Left on, they get a macro tree of their own that arrives well
# before the registers, and the SRAM inputs then need far more hold buffers.
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  $pin disconnect
  incr detached
}
utl::info FLW 960 "took $detached SRAM clock pins off the clock for the tree"

# CLOCK WIRES
# The tree is routed from M4 up, so its estimate takes M5 rather than the platform's average.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
