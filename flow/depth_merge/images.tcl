read_db $::env(IMAGE_ODB)

# PLACEMENT
# Cells, slices and pins, with the supply grid hidden. A cell is drawn only
# when it spans a pixel or more, hence the fine resolution.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
