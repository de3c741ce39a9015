source $::env(FLOW_DIR)/load_design.tcl
read_def $::env(PICTURE_DEF)

# Supply straps on M5 to M9 hide the cells, so only cells, macros, pins and regions are drawn.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
