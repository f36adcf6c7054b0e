# Layout picture with the spare clusters, the revision tie pairs and the antenna diodes highlighted
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] spare_picture_view.tcl]" false
