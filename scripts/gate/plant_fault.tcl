# Copy of a netlist in which one flop of each chain named, or of every chain, takes its scan input
# from the flop before its predecessor, so that the chain is one flop shorter than its chain file
# says
#   tclsh scripts/gate/plant_fault.tcl NETLIST CHAIN_FILE OUTPUT [CHAIN ...]

set chosen [lassign $argv netlist_in chain_file netlist_out]

proc verilog_name {name} {
    set name [string map {\\[ [ \\] ]} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Flops of every chain, in shift order
set handle [open $chain_file]
set chains [dict create]
set current -1
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set current $index
        dict set chains $current {}
    } elseif {$current >= 0 && [regexp {^\s+(\S+)(.*)$} $line -> name marks]} {
        dict lappend chains $current [list $name [string trim $marks]]
    }
}
close $handle
if {[llength $chosen] == 0} {
    set chosen [dict keys $chains]
}

# A flop in the middle whose two predecessors are plain flops of this level
proc victim {chain_index flops} {
    for {set index [expr {[llength $flops] / 2}]} {$index < [llength $flops]} {incr index} {
        set run [lrange $flops [expr {$index - 2}] $index]
        if {[llength $run] == 3 && [lsearch -glob [lmap item $run {lindex $item 0}] */*] < 0 &&
            [lsearch -glob [lmap item $run {lindex $item 1}] *lockup*] < 0} {
            return [list [lindex $flops $index 0] [lindex $flops [expr {$index - 1}] 0]]
        }
    }
    puts "Error: chain $chain_index has no run of three flops of this level"
    exit 1
}

set handle [open $netlist_in]
set text [read $handle]
close $handle

proc statement {text name} {
    set start [string first " [verilog_name $name] (" $text]
    if {$start < 0} {
        puts "Error: no instance $name in the netlist"
        exit 1
    }
    return [list $start [string first ");" $text $start]]
}

foreach chain_index $chosen {
    if {![dict exists $chains $chain_index]} {
        puts "Error: no chain $chain_index in $chain_file"
        exit 1
    }
    lassign [victim $chain_index [dict get $chains $chain_index]] victim skipped
    lassign [statement $text $skipped] start end
    if {![regexp {\.SCD\(([^)]*)\)} [string range $text $start $end] -> skipped_input]} {
        puts "Error: $skipped has no SCD pin in the netlist"
        exit 1
    }
    lassign [statement $text $victim] start end
    regexp -indices {\.SCD\(([^)]*)\)} [string range $text $start $end] -> input
    set text [string replace $text [expr {$start + [lindex $input 0]}] [expr {$start + [lindex $input 1]}] $skipped_input]
    puts "Planted: chain $chain_index skips $skipped, because $victim/SCD now takes [string trim $skipped_input]"
}

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
