# Netlist of a placed or routed database without its physical-only cells

read_db $::env(GATE_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
        if {[llength $signals] == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(GATE_NETLIST)
