# Names of every instance of a database, one a line (for flow/repair_picture_view.tcl)
read_db $::env(NAMES_ODB)
set out [open $::env(NAMES_OUT) w]
foreach inst [[ord::get_db_block] getInsts] { puts $out [$inst getName] }
close $out
