# A scan link whose two flops share a clk leaf behind a clock gate, for the clock trace probe
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL"} continue
    foreach iterm [[$scan getNet] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getName] ne "Q"} continue
        set previous [$iterm getInst]
        set leaf [[$inst findITerm CLK] getNet]
        if {[$previous findITerm CLK] eq "NULL" || [[$previous findITerm CLK] getNet] ne $leaf} continue
        set net $leaf
        while {1} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "" && [string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
            puts "LINK [$previous getName] [$inst getName]"
            exit 0
        }
    }
}
puts "no gated scan link in $::env(PROBE_ODB)"
exit 1
