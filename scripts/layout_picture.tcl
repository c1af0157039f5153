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
