# lzmf_top port budgets; sourced after the clocks and the mode's case analysis

# Drivers and loads
if {![info exists clock_port_driver] || $clock_port_driver} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk reg_clk tck}]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

set core [at_mean_arrival clk]

# In scan modes the tester drives every port at 45% of its own clock period
if {$tester_clock} {
    set stream_budget [expr {0.45 * $clk_period}]
    set token_budget [expr {0.45 * $clk_period}]
} else {
    set stream_budget 3.5
    set token_budget 4.3
}

# Input streams from the DMA
set_input_delay {*}$core -max $stream_budget [get_ports {in0_data[*] in0_valid in1_data[*] in1_valid}]
set_input_delay {*}$core -min 0 [get_ports {in0_data[*] in0_valid in1_data[*] in1_valid}]
set_output_delay {*}$core -max $stream_budget [get_ports {in0_ready in1_ready}]
set_output_delay {*}$core -min 0 [get_ports {in0_ready in1_ready}]

# Token streams to the flash write path
set_input_delay {*}$core -max $token_budget [get_ports {tok0_ready tok1_ready}]
set_input_delay {*}$core -min 0 [get_ports {tok0_ready tok1_ready}]
set token_outputs [get_ports {tok0_data[*] tok0_valid tok0_commit tok0_abort tok1_data[*] tok1_valid tok1_commit tok1_abort}]
set_output_delay {*}$core -max $token_budget $token_outputs
set_output_delay {*}$core -min 0 $token_outputs

# Register port
# reg_req and the fields are taken by reg_clk flops, and reg_ack leaves one. lzmf_test_clock_mux
# puts these flops on clk in scan modes. The budget is 45% of the period, 18 ns of reg_clk. The
# flow's constraints set register_inputs_on_clk to give the inputs on clk, as the scan modes do.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
if {$tester_clock || [info exists register_inputs_on_clk]} {
    set_input_delay {*}$core -max [expr {0.45 * $clk_period}] $register_inputs
    set_input_delay {*}$core -min 0 $register_inputs
} else {
    set register [at_mean_arrival reg_clk]
    set_input_delay {*}$register -max 18.0 $register_inputs
    set_input_delay {*}$register -min 0 $register_inputs
}
if {$tester_clock} {
    set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports reg_ack]
    set_output_delay {*}$core -min 0 [get_ports reg_ack]
} else {
    set register [at_mean_arrival reg_clk]
    set_output_delay {*}$register -max 18.0 [get_ports reg_ack]
    set_output_delay {*}$register -min 0 [get_ports reg_ack]
}

# reg_rdata leaves clk flops and is held stable while reg_ack is high, so it keeps a bound
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports {reg_rdata[*]}]
# reg_rdata: no hold check toward the asynchronous requester
set_false_path -hold -to [get_ports {reg_rdata[*]}]

# TAP, 45% of 50 ns; tdo leaves on the falling edge of tck and is taken on the next rising one
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 22.5 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 22.5 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan and test control
set scan_budget [expr {0.45 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Fault to the chip's safety manager: an ordinary clk output at 45% of the period in every mode
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports fault]
set_output_delay {*}$core -min 0 [get_ports fault]

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through lzmf_reset_sync in their own
# domain. trst_n reaches the TAP directly, with tms held high across its release. The ports keep only
# a bound on their paths, as the clock crossings do.
set resets [get_ports {rst_n reg_rst_n trst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
# Resets: no hold check on an asynchronous assertion
set_false_path -hold -from $resets
