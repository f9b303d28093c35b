# Placement picture from a DEF: PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and memories, without the supply straps that would hide them
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal4 false} \
  $::env(PICTURE_PNG)
