# Layout picture of a placed database with the nets of clk drawn as fly lines
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] clock_picture_view.tcl]" false
