# Static IR drop of one level at the scaled envelope of the workload and the memory test

set level $::env(IR_LEVEL)
set out_dir $::env(IR_OUT)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY_V)
set limit_pct $::env(IR_LIMIT_PCT)

# Liberty is not read here, because the analysis adds the Liberty power of every instance to the
# power set for it below. The instance powers come from the two load files alone.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Kit resistances. The flow's set_layer_rc values for signal wires are stored in the database
# and would otherwise be taken for the grid.
set lef [open $::env(IR_TECH_LEF)]
set layer ""
set resistances {}
while {[gets $lef line] >= 0} {
    set line [regsub {#.*} $line ""]
    if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit value]} {
        dict set resistances $layer $value
    }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {![dict exists $resistances $name]} {
        error "no resistance for $name in $::env(IR_TECH_LEF)"
    }
    [$tech findLayer $name] setResistance [dict get $resistances $name]
}
puts "kit resistances: $resistances"

# Load files in the format of the sign-off power report, one row an instance
proc read_power {file} {
    set power [dict create]
    set stream [open $file]
    gets $stream header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "$file: unexpected header '$header'"
    }
    set row 1
    while {[gets $stream line] >= 0} {
        incr row
        set fields [split $line "\t"]
        set total [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $total]} {
            error "$file:$row: cannot read '$line'"
        }
        dict set power [lindex $fields 0] $total
    }
    close $stream
    if {[dict size $power] == 0} {
        error "$file holds no instance"
    }
    return $power
}

set workload [read_power $::env(IR_WORKLOAD)]
set memory_test [read_power $::env(IR_MEMORY_TEST)]

# Blocks inside the level take their own scaled total, from their own analysis
set block_master $::env(IR_BLOCK_MASTER)
set block_power 0.0
if {$block_master ne ""} {
    set stream [open $::env(IR_BLOCK_FIGURES)]
    set block_figures [dict create {*}[read $stream]]
    close $stream
    set block_power [dict get $block_figures scaled_power_w]
}

# Instance powers
set workload_total 0.0
set memory_test_total 0.0
set envelope_total 0.0
set scaled_total 0.0
set blocks {}
set block_copies {}
foreach inst [$block getInsts] {
    # A block draws its current through its copy, which block_straps.tcl placed over it
    if {$block_master ne "" && [[$inst getMaster] getName] eq "${block_master}_straps"} {
        lappend block_copies [$inst getName]
        set_pdnsim_inst_power -inst [$inst getName] -power $block_power
        set scaled_total [expr {$scaled_total + $block_power}]
        continue
    }

    # The load files give the names as the timer prints them, without the database's escapes
    set name [regsub -all {\\(.)} [$inst getName] {\1}]
    foreach load {workload memory_test} {
        if {![dict exists [set $load] $name]} {
            error "$name of $::env(IR_ODB) is not in the $load file"
        }
    }
    set from_workload [dict get $workload $name]
    set from_memory_test [dict get $memory_test $name]
    dict unset workload $name
    dict unset memory_test $name

    if {[[$inst getMaster] getName] eq $block_master} {
        lappend blocks $inst
        set power 0.0
    } else {
        set workload_total [expr {$workload_total + $from_workload}]
        set memory_test_total [expr {$memory_test_total + $from_memory_test}]
        # Antenna diodes have a small negative internal power in the kit's Liberty
        set envelope [expr {max($from_workload, $from_memory_test, 0.0)}]
        set envelope_total [expr {$envelope_total + $envelope}]
        set power [expr {$scale * $envelope}]
    }
    set scaled_total [expr {$scaled_total + $power}]
    if {$power > 0.0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
}
foreach load {workload memory_test} {
    if {[dict size [set $load]] > 0} {
        error "[dict size [set $load]] instances of the $load file are not in $::env(IR_ODB),\
            for example [lindex [dict keys [set $load]] 0]"
    }
}
if {$block_master ne "" && ([llength $blocks] == 0 || [llength $blocks] != [llength $block_copies])} {
    error "[llength $blocks] instances of $block_master and [llength $block_copies] copies in $::env(IR_ODB)"
}

set report [open $out_dir/report.txt w]
set figures [open $out_dir/figures.txt w]
puts $report "$level: $::env(IR_ODB)"
puts $report [format "workload %.3f mW, memory test %.3f mW, envelope %.3f mW (cells and macros of the level)" \
    [expr {$workload_total * 1e3}] [expr {$memory_test_total * 1e3}] [expr {$envelope_total * 1e3}]]
if {$block_master ne ""} {
    puts $report [format "%d x %s at %.3f mW each, its scaled total" \
        [llength $block_copies] $block_master [expr {$block_power * 1e3}]]
}
puts $report [format "analysed at %.2f times the envelope: %.3f mW, %.2f mA at %.2f V" \
    $scale [expr {$scaled_total * 1e3}] [expr {$scaled_total / $supply * 1e3}] $supply]
puts $figures "scaled_power_w $scaled_total"

# Analysis of each rail, fed at the level's supply pins. The analysis takes every pin shape of
# the net as a source, so all of them must lie on the top supply layer.
foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne $::env(IR_SOURCE_LAYER)} {
                    error "$net has a pin on $layer, not on $::env(IR_SOURCE_LAYER)"
                }
                incr pins
            }
        }
    }
    if {$pins == 0} {
        error "$net has no pin"
    }
    puts $report "$net fed at $pins pin shapes on $::env(IR_SOURCE_LAYER)"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set limit_mv [expr {$limit_pct / 100.0 * $supply * 1e3}]
set status 0
foreach net {VDD VSS} {
    set csv $out_dir/$net.voltage.csv
    analyze_power_grid -net $net -voltage_file $csv

    # Worst drop at any instance supply pin, and at the pins of the blocks
    set worst -1.0
    set worst_block -1.0
    set stream [open $csv]
    gets $stream header
    while {[gets $stream line] >= 0} {
        lassign [split $line ","] name terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$name/$terminal on $layer at ($x, $y)"
        }
        if {$name in $block_copies && $drop > $worst_block} {
            set worst_block $drop
            set worst_block_at [regsub {_straps$} $name ""]
        }
    }
    close $stream
    if {$worst < 0.0} {
        error "$csv holds no instance pin"
    }

    set worst_mv [expr {$worst * 1e3}]
    puts $report [format "%s worst drop %.3f mV (%.3f%%) at %s" $net $worst_mv \
        [expr {100.0 * $worst / $supply}] $worst_at]
    puts $figures "${net}_drop_mv $worst_mv"
    set verdict [expr {$worst_mv <= $limit_mv ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} {
        set status 1
    }
    puts $report [format "IR DROP %s %s %s %.3f mV, limit %.3f mV (%.2f%%)" $verdict $level $net \
        $worst_mv $limit_mv $limit_pct]

    # Along the worst path the drop at the block pins adds to the block's own
    if {$block_master ne ""} {
        if {$worst_block < 0.0} {
            error "$csv holds no pin of $block_master"
        }
        set block_mv [expr {$worst_block * 1e3}]
        set inner_mv [dict get $block_figures ${net}_drop_mv]
        set sum_mv [expr {$block_mv + $inner_mv}]
        set sum_limit_mv [expr {$::env(IR_SUM_LIMIT_PCT) / 100.0 * $supply * 1e3}]
        puts $report [format "%s worst drop at the pins of %s %.3f mV" $net $worst_block_at $block_mv]
        set verdict [expr {$sum_mv <= $sum_limit_mv ? "PASS" : "MISS"}]
        if {$verdict eq "MISS"} {
            set status 1
        }
        puts $report [format "IR DROP %s sum %s %.3f + %.3f = %.3f mV (%.3f%%), limit %.3f mV (%.2f%%)" \
            $verdict $net $block_mv $inner_mv $sum_mv [expr {100.0 * $sum_mv / ($supply * 1e3)}] \
            $sum_limit_mv $::env(IR_SUM_LIMIT_PCT)]
    }
}
close $figures
close $report

set stream [open $out_dir/report.txt]
puts -nonewline [read $stream]
close $stream
exit $status
