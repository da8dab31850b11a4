foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# whole die, then the band, with the grid left out so the cells show
# Display controls are not usable without the GUI, so each image takes its options.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
save_image -area {0 880 2636 1256} -width 2400 {*}$options $::env(PICTURE_BAND_FILE)
