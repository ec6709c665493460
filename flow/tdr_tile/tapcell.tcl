# Well taps and end caps
# With a distance of 25 um each row has a tap every 50 um, offset by 25 um from the rows
# beside it. A well is shared by two rows, so it has a tap every 25 um and no cell lies
# more than about 13 um from one, well inside the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
