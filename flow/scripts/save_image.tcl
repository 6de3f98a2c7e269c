foreach lef $::env(FPC_LEFS) {
  read_lef $lef
}
read_def $::env(FPC_DEF)

# Cells, SRAMs and pins show better without the supply straps.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FPC_IMAGE)
