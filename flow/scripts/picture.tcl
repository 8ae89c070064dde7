set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../settings.tcl

# LAYOUT PICTURE
# Supply nets are hidden, so the cells, macros and pins show through the grid.
read_db $::env(PICTURE_DESIGN)
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
