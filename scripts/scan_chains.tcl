# Scan chains of a placed level, traced from each scan_in port, and the chain definition file

namespace eval scan_chains {}

proc scan_chains::inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Single-input cells (buffers, inverters, delay cells) that repair may put on a chain or a clock
proc scan_chains::through_pin {inst} {
    if {[[$inst getMaster] isBlock]} {
        return ""
    }
    set inputs [scan_chains::inputs $inst]
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc scan_chains::inverting {inst} {
    return [string match *inv* [[$inst getMaster] getName]]
}

proc scan_chains::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Clock pin of a cell or of a hardened block, whose abstract marks no pin as a clock
proc scan_chains::clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    if {[[$inst getMaster] isBlock]} {
        return [$inst findITerm clk]
    }
    return ""
}

# Root of a clock branch: the port, or the cell other than a buffer or clock gate, that drives it
proc scan_chains::clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set output [scan_chains::driver $net]
        if {$output eq ""} {
            return ""
        }
        set inst [$output getInst]
        set input [scan_chains::through_pin $inst]
        if {$input eq "" && [$inst findITerm D] eq "NULL"} {
            set input [scan_chains::clock_pin $inst]
        }
        if {$input eq ""} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_chains::root_of {inst} {
    set pin [scan_chains::clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
        return ""
    }
    return [scan_chains::clock_root [$pin getNet]]
}

proc scan_chains::is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Spare cells stay off the chains
proc scan_chains::is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc scan_chains::is_latch {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm D] ne "NULL" && [$master findMTerm GATE_N] ne "NULL"}]
}

# A synchronizer's first stage, or anything that looks like one: a flop whose D comes straight
# from a port, a tie cell, a block or a register on another clock branch. Such a flop must not
# drive a lockup latch or a scan_out port, because the crossing check then sees a second load
# on the first stage.
proc scan_chains::first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set output [scan_chains::driver $net]
        if {$output eq ""} {
            return 1
        }
        set source [$output getInst]
        set input [scan_chains::through_pin $source]
        if {$input ne ""} {
            set net [$input getNet]
            continue
        }
        if {[[$source getMaster] isBlock] || [llength [scan_chains::inputs $source]] == 0} {
            return 1
        }
        if {[scan_chains::clock_pin $source] ne ""} {
            return [expr {[scan_chains::root_of $source] ne [scan_chains::root_of $inst]}]
        }
        return 0
    }
    return 1
}

# Chain loads on a net, looking through buffers and inverters: {kind object inverted}
proc scan_chains::next_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend found [list block $iterm $inverted]
            }
        } elseif {$pin eq "SCD" && [scan_chains::is_scan_flop $inst]} {
            lappend found [list flop $inst $inverted]
        } elseif {$pin eq "D" && [scan_chains::is_latch $inst]} {
            lappend found [list latch $inst $inverted]
        } elseif {[scan_chains::through_pin $inst] eq $iterm} {
            foreach iterm_out [$inst getITerms] {
                if {[$iterm_out getIoType] eq "OUTPUT" && [$iterm_out getNet] ne "NULL"} {
                    lappend found {*}[scan_chains::next_loads [$iterm_out getNet] \
                        [expr {$inverted ^ [scan_chains::inverting $inst]}]]
                }
            }
        }
    }
    return $found
}

# Block chain definitions, from a block's own chain file: dict of scan_in pin to
# {scan_out pin, elements}
proc scan_chains::read_file {path} {
    set chains [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain \d+ (\S+) (\S+) \d+} $line -> port_in port_out]} {
            dict set chains $port_in [list $port_out {}]
        } elseif {[regexp {^\s+(\S+)(.*)$} $line -> name marks]} {
            set entry [dict get $chains $port_in]
            lset entry 1 end+1 [list $name [string trim $marks]]
            dict set chains $port_in $entry
        }
    }
    close $handle
    return $chains
}

# Trace one chain. Returns a dict: in, out, items ({kind name root inverted}), length, errors.
# A block item stands for the whole block chain, which block_chains gives.
proc scan_chains::trace {block port_in block_chains} {
    set bterm [$block findBTerm $port_in]
    set items {}
    set errors {}
    set length 0
    set port_out ""
    set net [$bterm getNet]
    set inverted 0
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100000} {
        set loads [scan_chains::next_loads $net $inverted]
        if {[llength $loads] != 1} {
            lappend errors "[llength $loads] chain loads on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set port_out [$object getName]
            break
        }
        if {$kind eq "block"} {
            set inst [$object getInst]
            set pin_in [[$object getMTerm] getName]
            if {![dict exists $block_chains $pin_in]} {
                lappend errors "no chain for [$inst getName]/$pin_in in the block's chain file"
                break
            }
            lassign [dict get $block_chains $pin_in] pin_out elements
            set flops [llength [lsearch -all -not -index 1 -regexp $elements lockup]]
            lappend items [list block [$inst getName] [scan_chains::root_of $inst] $inverted $elements $pin_out]
            incr length $flops
            set net [[$inst findITerm $pin_out] getNet]
            continue
        }
        if {$kind eq "flop"} {
            incr length
        }
        lappend items [list $kind [$object getName] [scan_chains::root_of $object] $inverted]
        set net [[$object findITerm Q] getNet]
    }
    if {$port_out eq "" && [llength $errors] == 0} {
        lappend errors "chain from $port_in reaches no scan_out port"
    }
    return [dict create in $port_in out $port_out items $items length $length errors $errors]
}

# Every chain of the block: one for each scan_in port, in port order
proc scan_chains::trace_all {block block_chains} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend ports [list $index [$bterm getName]]
        }
    }
    set chains {}
    foreach entry [lsort -integer -index 0 $ports] {
        lappend chains [scan_chains::trace $block [lindex $entry 1] $block_chains]
    }
    return $chains
}

# Chain definition file
proc scan_chains::write_file {path design chains} {
    set lengths [lmap chain $chains {dict get $chain length}]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set handle [open $path w]
    puts $handle "# $design scan chains: [llength $chains], longest [tcl::mathfunc::max {*}$lengths] flops, mean [format %.1f $mean]"
    puts $handle "# Elements run in shift order from scan_in to scan_out. A lockup latch adds no shift cycle,"
    puts $handle "# and an element marked inverted receives the complement of the bit before it."
    set index 0
    foreach chain $chains {
        puts $handle "chain $index [dict get $chain in] [dict get $chain out] [dict get $chain length]"
        foreach item [dict get $chain items] {
            lassign $item kind name root inverted elements
            set mark [expr {$inverted ? " inverted" : ""}]
            if {$kind eq "block"} {
                foreach element $elements {
                    puts $handle [string trimright "  $name/[join $element]"]
                }
            } elseif {$kind eq "latch"} {
                puts $handle "  $name lockup$mark"
            } else {
                puts $handle "  $name$mark"
            }
        }
        incr index
    }
    close $handle
}

if {[info exists ::env(CHAINS_ODB)]} {
    read_db $::env(CHAINS_ODB)
    set block [ord::get_db_block]
    set block_chains [dict create]
    if {[info exists ::env(CHAINS_BLOCK)]} {
        set block_chains [scan_chains::read_file $::env(CHAINS_BLOCK)]
    }
    set chains [scan_chains::trace_all $block $block_chains]
    set failed 0
    foreach chain $chains {
        foreach error [dict get $chain errors] {
            puts "Error: $error"
            set failed 1
        }
    }
    if {$failed} {
        exit 1
    }
    scan_chains::write_file $::env(CHAINS_FILE) [$block getName] $chains
    puts "Wrote [llength $chains] chains to $::env(CHAINS_FILE)"
}
