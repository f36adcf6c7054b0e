# Scan shift run on planted breaks: each break must show as one flop missing from its chain
#   tclsh scripts/gate/breaks_seen.tcl CHAIN_FILE SHIFT_LOG PLANT_LOG ...

set plant_logs [lassign $argv chain_file shift_log]

# Skipped flops
set skipped {}
foreach plant_log $plant_logs {
    set handle [open $plant_log]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Planted: chain \d+ skips (\S+),} $line -> name]} {
            lappend skipped $name
        }
    }
    close $handle
}
if {[llength $skipped] == 0} {
    puts "SCAN BREAKS FAIL: no planted break in $plant_logs"
    exit 1
}

# Expected lengths. An engine's plant log names its flops without the instance, so its breaks
# count on every top chain that holds that flop of any engine.
set handle [open $chain_file]
set full [dict create]
set expected [dict create]
set found [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} {
        dict set full $chain $length
        dict set expected $chain $length
    } elseif {[regexp {^\s+(\S+)} $line -> element]} {
        foreach name $skipped {
            if {$element eq $name || [string range $element end-[string length $name] end] eq "/$name"} {
                dict incr expected $chain -1
                dict incr found $name
            }
        }
    }
}
close $handle

set errors 0
foreach name $skipped {
    if {![dict exists $found $name]} {
        puts "SCAN BREAKS FAIL: $name is on no chain of $chain_file"
        incr errors
    }
}

# Measured lengths
set handle [open $shift_log]
set measured [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain +(\d+): +(\d+) flops} $line -> chain length] ||
        [regexp {^chain +(\d+): FAIL, (\d+) flops} $line -> chain length]} {
        dict set measured $chain $length
    } elseif {[regexp {^chain +(\d+): FAIL, scan_out} $line -> chain]} {
        dict set measured $chain -1
    }
}
close $handle

set broken 0
set intact 0
dict for {chain length} $expected {
    if {![dict exists $measured $chain]} {
        puts "SCAN BREAKS FAIL: chain $chain has no result in $shift_log"
        incr errors
        continue
    }
    set result [dict get $measured $chain]
    set file_length [dict get $full $chain]
    if {$result != $length} {
        puts "SCAN BREAKS FAIL: chain $chain measured $result flops, expected $length of its $file_length"
        incr errors
    } elseif {$length < $file_length} {
        puts "chain $chain: break seen, $result flops of $file_length"
        incr broken
    } else {
        incr intact
    }
}

if {$errors > 0} {
    puts "SCAN BREAKS FAIL: $errors errors"
    exit 1
}
puts "SCAN BREAKS SEEN: $broken chains broken and each seen short, $intact intact chains at full length"
