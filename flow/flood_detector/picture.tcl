set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(PLACED_DEF)

# The supply grid and the upper layers would hide the cells, so the picture shows tiles, cells and pins.
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE)
