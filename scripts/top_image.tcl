# Picture of the placed top from its DEF, with the tile's abstract among the LEFs
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and signal pins without the supply grid, at 0.25 um a pixel, about the coarsest
# scale at which cells are still drawn
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
