# Instances and pins of a routed level, one line each, for scripts/eco/base_digest.py
read_db $::env(DIGEST_ODB)
set block [ord::get_db_block]
set handle [open $::env(DIGEST_LIST) w]

foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $handle "instance [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $handle "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

close $handle
