# View of ring_picture.tcl, run inside the layout viewer
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {TopMetal1 TopVia2 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
