foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, without the supply grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
