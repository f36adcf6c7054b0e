# lzmf_engine port budgets; sourced after the clocks and the mode's case analysis

# Drivers and loads
if {![info exists clock_port_driver] || $clock_port_driver} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# A checker's port nets run up to 1.8 mm through the top's channel, TopMetal1 and band, about
# 0.3 pF with sign-off's capacitance scaling (doc/floorplan.rst, Engine boundary), so every
# output is sized for that load
set_load 0.30 [all_outputs]

# A checker's ports reach the hub in the band over about 1.1 mm of channel and TopMetal1.
# At the slow corner that is a top flop's clock to output (0.45 ns), about 1.0 ns of buffered
# wire with derates, and the 0.7 ns of skew allowed between partitions and top, 2.15 ns in all.
# Each side of a boundary therefore gets 30% of the period (2.61 ns at 115 MHz).
set budget [expr {0.30 * $clk_period}]
set outside [at_mean_arrival clk]

# Input stream
set_input_delay {*}$outside -max $budget [get_ports {in_valid in_data[*] in_restart}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*] in_restart}]
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Token stream
set_input_delay {*}$outside -max $budget [get_ports tok_ready]
set_input_delay {*}$outside -min 0 [get_ports tok_ready]
set_output_delay {*}$outside -max $budget [get_ports {tok_valid tok_data[*] tok_end}]
set_output_delay {*}$outside -min 0 [get_ports {tok_valid tok_data[*] tok_end}]

# Configuration and status
set_input_delay {*}$outside -max $budget [get_ports {cfg_depth[*] cfg_inject_parity[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_depth[*] cfg_inject_parity[*]}]
set_output_delay {*}$outside -max $budget [get_ports {sweep_busy par_err}]
set_output_delay {*}$outside -min 0 [get_ports {sweep_busy par_err}]

# Memory test
set_input_delay {*}$outside -max $budget [get_ports mbist_start]
set_input_delay {*}$outside -min 0 [get_ports mbist_start]
set_output_delay {*}$outside -max $budget [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail[*]}]

# Reset, test control and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
