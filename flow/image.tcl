set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# LAYOUT PICTURE
# Cells, macros and pins, with the supply wires and the routing layers above M5 left out so that the
# placement shows.
set hidden {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.1}]   ;# um a pixel
save_image -resolution $resolution {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(LAYOUT_PNG)
