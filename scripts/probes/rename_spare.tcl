# Scratch copy of a level's database with one spare flop renamed out of the spare_ prefix
read_db $::env(PROBE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_0 [$inst getName]]} {
        puts "renamed [$inst getName] to probe_flop"
        $inst rename probe_flop
        write_db $::env(PROBE_OUT)
        exit 0
    }
}
puts "no spare flop in $::env(PROBE_ODB)"
exit 1
