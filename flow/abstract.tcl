set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# ABSTRACT
# Shapes are written as drawn. Grown and merged, the M7 wires cover the reserved tracks that
# the chip's through-routes need (3,717 of 6,818 M7 obstructions at the default factor).
write_abstract_lef -bloat_factor 0 $::env(LEF)
