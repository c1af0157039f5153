set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(DEF)

# Cells and macros over the M9 straps, without the rails
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.2 {*}$options $::env(PNG)


# MARKED CELLS
# The boxes of an ECO's new cells, found by name, for a picture of their region that the GDS
# viewer draws with the boxes marked.
if {[info exists ::env(MARK)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(MARK_BOXES) w]
  set marked 0
  foreach inst [$block getInsts] {
    if {[regexp $::env(MARK) [$inst getName]]} {
      set box [$inst getBBox]
      puts $file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      incr marked
    }
  }
  close $file
  if {$marked == 0} {
    utl::error FLW 985 "no cell matches $::env(MARK)"
  }
}
