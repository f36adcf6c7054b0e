# lzmf_top clocks; the mode file sets clk_period and clk_uncertainty first

# at_mean_arrival comes with the sign-off tool, whose runs load it before this file
if {[info commands at_mean_arrival] eq ""} {
    source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Clock crossings
# The three clocks are asynchronous. Every crossing passes lzmf_sync or is held stable under a
# synchronized qualifier, so each direction keeps a bound of one core period and no hold check.
set crossing_bound 8.695

# Register request, fields and core reset state from reg_clk into clk. The same bound covers the
# scan path out of the reg_clk flops into a clk scan input through its lockup latch, which the timer
# checks in func and bist too with scan_en held low (run R14: hold -0.509 ns at the slow corner).
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
# reg_clk to clk: hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Access completion back into reg_clk through lzmf_sync
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
# clk to reg_clk: hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Memory-test start from the TAP through lzmf_sync
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk]
# tck to clk: hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Memory-test status into the TAP under its synchronized done
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks tck]
# clk to tck: hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
