# Layout picture with the spare clusters (used ones apart), the revision tie pairs, the antenna
# diodes and any nets named in PICTURE_NETS highlighted
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] spare_picture_view.tcl]" false
