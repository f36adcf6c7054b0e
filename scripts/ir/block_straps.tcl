# Copy of a level whose hardened blocks draw their current through their full-length straps alone

# The analysis ties every shape of a pin to one node of its instance. The block's supply pins also
# have short boxes at both ends of each strap, which would join the ends of every strap through
# that node. Each block is therefore overlaid by a copy of itself whose supply pins are the
# full-length straps alone, and the block keeps no supply connection of its own. This is done in
# a session of its own, because the timer does not see a master made after the database is read.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(IR_BLOCK_MASTER)]
if {$master eq "NULL"} {
    error "no master $::env(IR_BLOCK_MASTER) in $::env(IR_ODB)"
}

# Master with the straps alone
set straps [odb::dbMaster_create [$master getLib] $::env(IR_BLOCK_MASTER)_straps]
$straps setType [$master getType]
$straps setWidth [$master getWidth]
$straps setHeight [$master getHeight]
set kept 0
foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set term [odb::dbMTerm_create $straps [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
        set pin [odb::dbMPin_create $term]
        foreach box [$mpin getGeometry] {
            if {$supply && [$box getDY] < [$master getHeight] / 2} {
                continue
            }
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr kept [expr {$supply}]
        }
    }
}
$straps setFrozen

# One copy over each block
set copies 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
        continue
    }
    set copy [odb::dbInst_create $block $straps [$inst getName]_straps]
    $copy setOrient [$inst getOrient]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus FIRM
    foreach net {VDD VSS} {
        [$inst findITerm $net] disconnect
        [$copy findITerm $net] connect [$block findNet $net]
    }
    incr copies
}
if {$copies == 0 || $kept == 0} {
    error "$::env(IR_ODB): $copies blocks, $kept supply straps"
}

write_db $::env(IR_STRAPS_ODB)
puts "block straps: $copies copies of $::env(IR_BLOCK_MASTER) with $kept supply straps each in $::env(IR_STRAPS_ODB)"
