# Copy of a netlist in which one flop of a chain takes its scan input from the flop before its
# predecessor, so that the chain is one flop shorter than its chain file says

lassign $argv netlist_in chain_file chain_index netlist_out

proc verilog_name {name} {
    set name [string map {\\[ [ \\] ]} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Flops of this level on the chain, in shift order
set handle [open $chain_file]
set flops {}
set current -1
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set current $index
    } elseif {$current == $chain_index && [regexp {^\s+(\S+)(.*)$} $line -> name marks]} {
        lappend flops [list $name [string trim $marks]]
    }
}
close $handle

# A flop in the middle whose two predecessors are plain flops of this level
set position -1
for {set index [expr {[llength $flops] / 2}]} {$index < [llength $flops]} {incr index} {
    set run [lrange $flops [expr {$index - 2}] $index]
    if {[llength $run] == 3 && [lsearch -glob [lmap item $run {lindex $item 0}] */*] < 0 &&
        [lsearch -glob [lmap item $run {lindex $item 1}] *lockup*] < 0} {
        set position $index
        break
    }
}
if {$position < 0} {
    puts "Error: chain $chain_index has no run of three flops of this level in $chain_file"
    exit 1
}
set victim [lindex $flops $position 0]
set skipped [lindex $flops [expr {$position - 1}] 0]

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

lassign [statement $text $skipped] start end
if {![regexp {\.SCD\(([^)]*)\)} [string range $text $start $end] -> skipped_input]} {
    puts "Error: $skipped has no SCD pin in the netlist"
    exit 1
}
lassign [statement $text $victim] start end
regexp -indices {\.SCD\(([^)]*)\)} [string range $text $start $end] -> input
set text [string replace $text [expr {$start + [lindex $input 0]}] [expr {$start + [lindex $input 1]}] $skipped_input]

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
puts "Planted: chain $chain_index skips $skipped, because $victim/SCD now takes [string trim $skipped_input]"
