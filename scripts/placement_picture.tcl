# Placement picture from a DEF: PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 800 $::env(PICTURE_PNG)
