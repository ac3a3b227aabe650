# Layout picture of a placed database, for the documents
#
# Cells, macros, blockages and pins, without the power grid and tracks.

read_db $::env(IMAGE_ODB)
file delete -force $::env(IMAGE_FILE)

# save_image draws an empty view until the window exists, so it runs inside
# gui::show, which takes the commands as one script.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::fit
  save_image -resolution 0.15 $::env(IMAGE_FILE)
  gui::hide
} false

if {![file exists $::env(IMAGE_FILE)]} {
  puts "No layout picture was written to $::env(IMAGE_FILE)"
  exit 1
}
puts "Layout picture: $::env(IMAGE_FILE)"
