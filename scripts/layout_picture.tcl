# Floorplan picture of the final layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros, regions and pins without wires
# M4 and M6 stay on because the signal pins lie on them. The routing shape
# type hides their wires, and the macros' M4 blockages go with the blockages.
set view {}
foreach {control value} {
  Layers/* false
  Layers/M4 true
  Layers/M6 true
  {Shape Types/Routing/*} false
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Blockages false
} {
  lappend view -display_option [list $control $value]
}

# Draw the whole die
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
puts "picture: $::env(LAYOUT_DEF) to $::env(PICTURE), $width pixels wide"
save_image -width $width {*}$view [file normalize $::env(PICTURE)]
