# Layout picture of a database

if {![info exists ::picture_loaded]} {
  set ::picture_loaded 1
  read_db $::env(PICTURE_DATABASE)
  # The views are drawn only inside the window's event loop
  gui::show "source [info script]" false
  exit
}
gui::fit

# Show the placement, or with PICTURE_ROUTING the signal routing too
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible [info exists ::env(PICTURE_ROUTING)]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(PICTURE_ROUTING)]
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Scale the picture to about 2,000 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -width 2000 $::env(PICTURE_FILE)
