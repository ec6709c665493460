# Picture of the top from its DEF, with the tile's abstract among the LEFs
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, signal pins and signal wires without the supply grid. At 0.25 um a pixel cells are
# still drawn one by one; the routed pictures are coarser to keep their files small.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
  lappend options -display_option [list {Instances/Physical/Fill cell} false]
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
