# Picture of a placed block from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)

# SRAMs and pins under the M6 straps, no rails
set options {}
foreach layer {M1 M2 M3 M4 M5 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}

# Cells show as a placement density map, since single cells vanish at this
# scale
gui::set_heatmap Placement GridX 4.05
gui::set_heatmap Placement GridY 4.05
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 800 {*}$options $::env(IMAGE_FILE)
