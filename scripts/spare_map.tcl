set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# One row a spare: its group, kind, cell, centre in um, and the nets on its pins, so that the
# chip team can see which spares a metal change has already taken.
set out [open $::env(MAP) w]
puts $out "group,kind,instance,cell,x_um,y_um,pins"
set count 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)} $inst -> group kind]} continue
  set cell [$block findInst $inst]
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pins {}
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins "[[$term getMTerm] getName]=[$net getName]"
    }
  }
  puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s" $group $kind $inst [[$cell getMaster] getName] $x $y [join $pins " "]]
  incr count
}
close $out

if {$count == 0} {
  utl::error FLW 990 "no spare cells in $::env(DEF)"
}
utl::info FLW 991 "$count spare cells written to $::env(MAP)"
