# Planted memory faults of one memory-test run and the fail bits that they must set
#   tclsh scripts/gate/mbist_faults.tcl RUN    prints +fault=... +expect_fail=HEX

set run [lindex $argv 0]

# Macros in fail-bit order, with their word width
set macros {ch0_buffer 64 ch1_buffer 64}
foreach engine {ch0_primary ch0_checker ch1_primary ch1_checker} {
    lappend macros $engine.history 32 $engine.heads 16 $engine.link0 32 $engine.link1 32
}

# Runs 0 to 4 fault port A of each macro whose fail-bit index plus one has bit RUN set, so that
# every macro is faulty in a set of runs of its own and a fail bit wired to the wrong macro reads
# wrong in some run. Run 5 faults port B of every engine macro, which March C- reads only on the
# history macros.
set faults {}
set expected 0
set index 0
foreach {macro width} $macros {
    set value [expr {($index + $run) % 2}]
    set bit [expr {(7 * $index + 5 * $run) % $width}]
    if {$run < 5 && (($index + 1) >> $run) & 1} {
        lappend faults $macro:a:$bit:$value:0
        set expected [expr {$expected | (1 << $index)}]
    } elseif {$run == 5 && ![string match *buffer $macro]} {
        lappend faults $macro:b:$bit:$value:0
        if {[string match *history $macro]} {
            set expected [expr {$expected | (1 << $index)}]
        }
    }
    incr index
}

if {$run < 0 || $run > 5 || [llength $faults] == 0} {
    puts stderr "Error: run $run has no faults; runs are 0 to 5"
    exit 1
}
puts "+fault=[join $faults ,] +expect_fail=[format %05X $expected]"
