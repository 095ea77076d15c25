set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The supply grid and the lower signal layers would hide the cells, so the picture shows the tiles, the
# spine's cells and the M7 wires, the pass-through bus among them.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$hidden \
  $::env(PICTURE)
