# Picture of a level, drawn by OpenROAD from its DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 1000 $::env(IMAGE_PNG)
