# Scratch copy of a level's database with one spare flop's Q on a net of its own
#
# PROBE_USE=used loads the net with the input of the cluster's first spare inverter, so the flop
# is in use while it stays off every chain. PROBE_USE=open leaves the net without a load, so the
# flop is still unused.
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set use $::env(PROBE_USE)
if {$use ni {used open}} {
    puts "PROBE_USE is '$use', not used or open"
    exit 1
}

set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_flop_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $flops] == 0} {
    puts "no spare flop in $::env(PROBE_ODB)"
    exit 1
}
set flop [$block findInst [lindex $flops 0]]
set q [$flop findITerm Q]
if {[$q getNet] ne "NULL"} {
    puts "[$flop getName] Q already on [[$q getNet] getName]"
    exit 1
}
set net [odb::dbNet_create $block probe_spare_q]
$q connect $net

# OpenDB refuses to connect a pin of a dont_touch instance, so the hold is lifted for the change
if {$use eq "used"} {
    set cluster [string range [$flop getName] 0 end-[string length _flop_0]]
    set inverter [$block findInst ${cluster}_inv_0]
    if {$inverter eq "NULL"} {
        puts "no ${cluster}_inv_0 beside [$flop getName]"
        exit 1
    }
    set held [$inverter isDoNotTouch]
    $inverter setDoNotTouch false
    [$inverter findITerm A] connect $net
    $inverter setDoNotTouch $held
    puts "[$flop getName] Q drives [$inverter getName]/A on probe_spare_q"
} else {
    puts "[$flop getName] Q on probe_spare_q without a load"
}

write_db $::env(PROBE_OUT)
