# usage: openroad -exit checks/layout_picture.tcl, with DEF_FILE, IMAGE_FILE
# and, for the top, VIEW_LEF in the environment (QT_QPA_PLATFORM=offscreen)

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
if {[info exists ::env(VIEW_LEF)]} {
  read_lef $::env(VIEW_LEF)
}
read_def $::env(DEF_FILE)

set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# Power straps would hide the cells, so the picture shows cells, macros,
# pins and signal routing only.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
