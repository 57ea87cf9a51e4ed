foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement view without the power grid
save_image -width 750 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_PNG)
