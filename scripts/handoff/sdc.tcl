# Constraints of one mode with the port budgets resolved on the final database

set handoff_corners {slow typ fast}
source scripts/handoff/corners.tcl
read_db $::env(HANDOFF_ODB)
set level $::env(HANDOFF_LEVEL)
foreach corner $handoff_corners {
    read_spef -corner $corner $::env(HANDOFF_DIR)/${level}_$corner.spef
}

# The mode files count port delays from the register nearest the mean clock arrival at every
# loaded corner. With the tree built, that register is named here as the reference pin.
set clock_tree_built 1
source constraints/$level/$::env(HANDOFF_MODE).sdc
set output $::env(HANDOFF_DIR)/${level}_$::env(HANDOFF_MODE).sdc
write_sdc -digits 4 $output

# Source note, since write_sdc keeps no comment
set handle [open $output]
set text [read $handle]
close $handle
set handle [open $output w]
puts $handle "# $level, mode $::env(HANDOFF_MODE): constraints/$level/$::env(HANDOFF_MODE).sdc as read on the final"
puts $handle "# database, with the reason for each exception in that file"
puts -nonewline $handle $text
close $handle
