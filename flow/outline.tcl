set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# AREA AT FIRST PLACEMENT
# Besides the synthesized cells, the first placement holds the scan flops (larger than the
# flops they replace), the spare groups and the taps, so all three are counted here.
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

# CORE HEIGHT
# Two macro rows and the middle channel set the height. The row count is chosen so that both
# the south row (R0, MY) and the north row (MX, R180) sit flush with the core and keep their
# M4 pins on the 48 nm track grid.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set macro_master [$db findMaster fakeram_256x128]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set rows [expr {int(ceil((2 * $macro_height + $::env(MIDDLE_CHANNEL)) / $row_height))}]
while {abs(fmod(round(($rows * $row_height - $macro_height) * 1000), 48) - 24) > 0.5} {
  incr rows
}
set core_height [expr {$rows * $row_height}]

# CORE WIDTH
# About eleven taps at 25 um and the end caps of five row pieces in each row
set taps_per_row 20
set tap_width [expr {[[$db findMaster $::env(TAP_CELL_NAME)] getWidth] / double($dbu)}]
set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
set placed_area [expr {$cell_area + $scan_growth + $spare_area + $tap_area}]
set core_width [expr {($placed_area + $macro_area) / ($::env(TARGET_UTILIZATION) * $core_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# OUTLINE
# The margin is a multiple of both the row height and the M4 pitch, so the macro rows stay on track.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "outline: cells %.0f um2, scan growth %.0f, spares %.0f, taps %.0f, macros %.0f" \
  $cell_area $scan_growth $spare_area $tap_area $macro_area]
puts [format "outline: core %.2f x %.2f um (%d rows), die %.2f x %.2f um, aspect %.2f" \
  $core_width $core_height $rows $die_width $die_height [expr {$core_width / $core_height}]]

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
