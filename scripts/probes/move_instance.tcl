# Scratch copy of a routed database with one standard cell moved by one site
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        $inst setLocation [expr {$x + $site}] $y
        puts "moved [$inst getName] from $x to [expr {$x + $site}]"
        write_db $::env(PROBE_OUT)
        exit 0
    }
}
puts "no cell to move in $::env(PROBE_ODB)"
exit 1
