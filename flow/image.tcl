# ============================================================================
# image.tcl : layout picture from a stage's DEF
# ============================================================================

set level    $::env(LEVEL)
set stage    $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef build/$block/$block.lef
}
read_def build/$level/$stage.def

# Supply nets hidden, so the cells and macros show
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize build/$level/$stage.png]
