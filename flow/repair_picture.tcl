# Layout picture with the cells of the last two repair stages highlighted: hold buffers of the hold
# stage, its delay cells, and the last stage's drive buffers
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] repair_picture_view.tcl]" false
