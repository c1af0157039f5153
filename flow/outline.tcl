set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# AREA AT FIRST PLACEMENT
# Besides the synthesized cells, the first placement holds the scan flops (larger than the
# flops they replace) and the spare groups, so both are counted in the expected utilization.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set spare_area [expr {$::env(SPARE_SHARE) * $cell_area}]
set placed_area [expr {$cell_area + $scan_growth + $spare_area}]

# OUTLINE
# The outline was frozen at the RTL freeze (48% at the first placement then) and is taken as
# fixed numbers. The core height holds two macro rows and the middle channel, and the margin
# keeps both macro rows on the M4 track grid.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set macro_height [expr {[[$db findMaster $::env(SRAM_MACRO)] getHeight] / double($dbu)}]
set stack [expr {[info exists ::env(MACRO_STACK)] ? $::env(MACRO_STACK) : 1}]
set stack_gap [expr {[info exists ::env(STACK_GAP)] ? $::env(STACK_GAP) : 0}]
set macro_height [expr {$stack * $macro_height + ($stack - 1) * $stack_gap}]
if {$core_height < 2 * $macro_height + $::env(MIDDLE_CHANNEL)} {
  utl::error FLW 931 "core height $core_height um leaves no room for two macro rows"
}
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set utilization [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, scan growth %.0f, spares %.0f, macros %.0f" \
  $cell_area $scan_growth $spare_area $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, expected utilization %.1f%% before taps" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

# A1 HOOK REGISTERS
# Nothing reads these two registers in A0, so the floorplan's dead-logic sweep would remove
# them, yet the metal-only A1 change connects to them and cannot add a ring_clk flop. They
# are held here and released by the scan swap, which has to replace them.
foreach pattern {{u_csr_cdc.staged_clear\[2\]*} {u_csr_cdc.wait_seen_clear*}} {
  set found 0
  foreach inst [$block getInsts] {
    set plain [string map [list \\ {}] [$inst getName]]
    if {[string match $pattern $plain]} {
      $inst setDoNotTouch 1
      incr found
    }
  }
  if {$found != 1} {
    utl::error FLW 930 "expected one register for $pattern, found $found"
  }
}
