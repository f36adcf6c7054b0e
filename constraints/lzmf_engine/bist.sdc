# lzmf_engine, memory test at 115 MHz
set clk_period 8.695
set clk_uncertainty 0.261
source constraints/lzmf_engine/clocks.sdc

# Memory test runs with test mode off and the tester holding scan enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/lzmf_engine/ports.sdc
