foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# a tenth of a micron a pixel, about 940 x 750
save_image -resolution 0.1 $::env(IMAGE)
exit
