# Picture of the partition, placed or routed

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(BAG_PORT_BUILD)/$::env(BAG_PORT_IMAGE_STAGE).def

# cells, macros, keep-outs and pins, without the grid
save_image -resolution 0.26 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option [list "Misc/Scale bar" true] \
  -display_option {Tracks/Pref false} \
  -display_option {Tracks/Non\ Pref false} \
  $::env(BAG_PORT_IMAGE)
