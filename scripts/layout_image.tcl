# Picture of a placed or routed layout, from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# Cells and signal pins without the supply grid, at 0.25 um a pixel, which is about the
# coarsest scale at which cells are still drawn
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
