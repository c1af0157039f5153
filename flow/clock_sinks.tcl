set block [ord::get_db_block]

# EARLY SINKS
# The SRAM clock pins and the port registers ask the tree for an earlier edge by a negative
# latency, which the tree builder turns into skew and then takes away. Every SRAM input needs
# about 58 ps of hold at FF, and the port registers take their inputs with a minimum delay of 0
# from the registers' mean arrival; the lead gives both from the tree instead of from buffers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins "[$inst getName]/clk"]
  }
}
# A query that misses a macro would leave its inputs to hold buffers without a word, so the
# count must be the level's: twelve places of MACRO_STACK macros.
set stack [expr {[info exists ::env(MACRO_STACK)] ? $::env(MACRO_STACK) : 1}]
if {[llength $sram_pins] != 12 * $stack} {
  utl::error FLW 961 "found [llength $sram_pins] SRAM clock pins, expected [expr {12 * $stack}]"
}
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_pins

set port_pins {}
foreach inst [$block getInsts] {
  if {[regexp $::env(PORT_REGISTERS) [string map {\\ {}} [$inst getName]]]} {
    lappend port_pins [get_pins "[$inst getName]/CLK"]
  }
}
set_clock_latency -$::env(PORT_CLOCK_LEAD) $port_pins
utl::info FLW 960 "[llength $sram_pins] SRAM clock pins $::env(SRAM_CLOCK_LEAD) ps early, [llength $port_pins] port registers $::env(PORT_CLOCK_LEAD) ps early"

# REGISTER GROUP GATES
# Each register group's gate goes to the mean place of its flops, so that the branch below it
# starts in the middle of its sinks. The placer pulls a gate toward its enable's driver, since
# it leaves the high-fanout clock nets out, and put some of them over 60 um from their flops.
# With CLOCK_GATE_CELL set, each of those gates takes that cell first, so that it can drive the
# leaf buffers of its branch itself, where the x2 cell needs a buffer level below it.
set gate_master ""
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set sink [$term getInst]
    if {[[$sink getMaster] isBlock] || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  if {$gate_master ne "" && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
detailed_placement
check_placement
utl::info FLW 969 "moved $moved register group gates to the mean place of their flops, $resized resized"

# CLOCK WIRES
# The tree is routed from M4 up, so its estimate takes M5 rather than the platform's average.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
