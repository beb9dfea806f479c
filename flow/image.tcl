# Layout picture from a stage's DEF

set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
source flow/$level.tcl
foreach block $blocks {
  read_lef $::env(BUILD_DIR)/$block/$block.lef
}
set stage $::env(STAGE)
read_def $build/$stage.def

# The viewer only draws inside its own event loop, so the picture is taken
# by a script handed to it.
set steps {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
}
append steps "save_image -width 1600 $build/$stage.png\n"
gui::show $steps false
