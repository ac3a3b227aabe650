# Layout picture of a placed database, for the documents
#
# Cells, macros, blockages and pins, without the power grid.

read_db $::env(IMAGE_ODB)

save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE_FILE)
