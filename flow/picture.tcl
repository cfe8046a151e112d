read_db $::env(ODB)

# Cells are drawn only above a few pixels per row, so the picture is saved fine and scaled down afterwards.
# Supply nets are hidden so that the cells and macros show.
save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
