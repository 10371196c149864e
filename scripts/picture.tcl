# ============================================================================
# picture.tcl : placement and congestion pictures of a database
# ============================================================================
# Run as: openroad -no_init scripts/picture.tcl, with PICTURE_ODB, the output
# stem PICTURE_PNG and the resolution PICTURE_RES in um per pixel. The script
# opens the viewer on itself, since save_image needs it (QT_QPA_PLATFORM
# offscreen serves on a machine without a display).

if {![gui::enabled]} {
    read_db $::env(PICTURE_ODB)
    gui::show "source [file normalize [info script]]" false
    exit
}
gui::fit

# Placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $::env(PICTURE_RES) $::env(PICTURE_PNG).place.png

# Congestion estimate
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -resolution $::env(PICTURE_RES) $::env(PICTURE_PNG).rudy.png
gui::hide
