set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(ROUTED_DEF)

# The supply straps on M5 and M6 would hide the rest, so only signal wires are drawn.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
