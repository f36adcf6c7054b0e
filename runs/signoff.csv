name,figure,value
lzmf_engine,bench_cycles,48977
lzmf_engine,bench_cycles_per_byte,1.9929
lzmf_engine,bench_workload_end_ns,430578
lzmf_engine,cell_area_um2,369154
lzmf_engine,core_area_um2,1.23095e+06
lzmf_engine,die_area_um2,1.24651e+06
lzmf_engine,excepted_endpoints,0
lzmf_engine,exceptions,7
lzmf_engine,hold_slack_ns,0.047171
lzmf_engine,period_ns,8.695
lzmf_engine,power_mw,32.8793
lzmf_engine,setup_slack_ns,0.156046
lzmf_engine,synth_cells,19720
lzmf_engine,timed_endpoints,17980
lzmf_engine,wire_length_um,1.29807e+06
lzmf_top,bench_cycles,48977
lzmf_top,bench_cycles_per_byte,1.9929
lzmf_top,bench_workload_end_ns,430578
lzmf_top,cell_area_um2,339688
lzmf_top,core_area_um2,6.23992e+06
lzmf_top,die_area_um2,6.66343e+06
lzmf_top,excepted_endpoints,5872
lzmf_top,exceptions,19
lzmf_top,hold_slack_ns,0.059949
lzmf_top,max_delays_ns,8.695
lzmf_top,period_ns,8.695
lzmf_top,power_mw,145.58
lzmf_top,setup_slack_ns,0.322105
lzmf_top,synth_cells,9121
lzmf_top,timed_endpoints,34754
lzmf_top,wire_length_um,1.40145e+06
lzmf_top_eco,bench_cycles,48977
lzmf_top_eco,bench_cycles_per_byte,1.9929
lzmf_top_eco,bench_workload_end_ns,430578
lzmf_top_eco,cell_area_um2,332469
lzmf_top_eco,core_area_um2,6.23992e+06
lzmf_top_eco,die_area_um2,6.66343e+06
lzmf_top_eco,excepted_endpoints,6232
lzmf_top_eco,exceptions,21
lzmf_top_eco,hold_slack_ns,0.080109
lzmf_top_eco,max_delays_ns,8.695
lzmf_top_eco,period_ns,8.695
lzmf_top_eco,power_mw,146.168
lzmf_top_eco,setup_slack_ns,0.190822
lzmf_top_eco,synth_cells,8945
lzmf_top_eco,timed_endpoints,34629
lzmf_top_eco,wire_length_um,1.36636e+06
