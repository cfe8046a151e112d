read_db $::env(ODB)

# Supply nets are hidden so that the cells and macros show
save_image -width 240 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
