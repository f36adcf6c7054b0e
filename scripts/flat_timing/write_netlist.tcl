# Verilog of a final database with its antenna diodes

read_db $::env(FLAT_ODB)

# The flow's own 6_final.v leaves out every physical-only master, the diodes too, while the
# extraction keeps them. Only fill and decap cells are dropped here, so that each instance of the
# SPEF is found and no net loses part of its tree.
set dropped {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
            lappend dropped [$master getName]
        }
    }
}
puts "left out: $dropped"

write_verilog -remove_cells $dropped $::env(FLAT_NETLIST)
