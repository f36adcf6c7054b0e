# Layout picture of the top's supply ring and taps: TopMetal1, TopVia2 and TopMetal2 only, over
# PICTURE_AREA (um), for the spacing of the ring's bars and the taps' depth
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] ring_picture_view.tcl]" false
