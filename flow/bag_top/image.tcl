# Picture of the top, placed or routed

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(BAG_PORT_LEF)
read_def $::env(BAG_TOP_BUILD)/$::env(BAG_TOP_IMAGE_STAGE).def

# partitions, cells and pins, without the grid and the regions
# Cells under about two pixels are not drawn, so the picture is taken at 0.2 um a pixel and scaled
# down afterwards.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option [list "Misc/Scale bar" true] \
  -display_option {Tracks/Pref false} \
  -display_option {Tracks/Non\ Pref false} \
  $::env(BAG_TOP_IMAGE)
