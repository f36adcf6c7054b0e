# Final netlists of a level, without and with supply pins

read_db $::env(HANDOFF_ODB)
set output $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL)

# Cells with supply pins alone (fill, decap, taps) stay out of the netlist without supplies. The
# antenna diodes stay in, because the SPEF names them.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
        if {[llength $signals] == 0} {
            lappend supply_only [$master getName]
        }
    }
}
write_verilog -remove_cells $supply_only $output.v

write_verilog -include_pwr_gnd ${output}_pg.v
