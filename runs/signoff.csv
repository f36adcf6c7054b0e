name,figure,value
lzmf_engine,bench_cycles,48977
lzmf_engine,bench_cycles_per_byte,1.9929
lzmf_engine,bench_workload_end_ns,430578
lzmf_engine,cell_area_um2,373422
lzmf_engine,core_area_um2,1.25313e+06
lzmf_engine,die_area_um2,1.26877e+06
lzmf_engine,excepted_endpoints,0
lzmf_engine,exceptions,7
lzmf_engine,hold_slack_ns,0.022155
lzmf_engine,period_ns,8.695
lzmf_engine,power_mw,38.6735
lzmf_engine,setup_slack_ns,0.060983
lzmf_engine,synth_cells,20057
lzmf_engine,timed_endpoints,18857
lzmf_engine,wire_length_um,1.31454e+06
lzmf_top,bench_cycles,48977
lzmf_top,bench_cycles_per_byte,1.9929
lzmf_top,bench_workload_end_ns,430578
lzmf_top,cell_area_um2,335060
lzmf_top,core_area_um2,6.33019e+06
lzmf_top,die_area_um2,6.75614e+06
lzmf_top,excepted_endpoints,6156
lzmf_top,exceptions,21
lzmf_top,hold_slack_ns,0.039608
lzmf_top,max_delays_ns,8.695
lzmf_top,period_ns,8.695
lzmf_top,power_mw,176.32
lzmf_top,setup_slack_ns,0.448043
lzmf_top,synth_cells,10357
lzmf_top,timed_endpoints,34467
lzmf_top,wire_length_um,1.48196e+06
