# ============================================================================
# image.tcl : picture of the final layout
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(INPUT_DEF)

# Signal and power wiring hide the cells, so the picture shows placement,
# macros, pins and the clock nets.
save_image -width 800 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
