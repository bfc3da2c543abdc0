name,figure,value
pdaf,bench_iteration_cycles,190
pdaf,cell_area_um2,480209
pdaf,core_area_um2,2.8403e+06
pdaf,die_area_um2,2.92731e+06
pdaf,excepted_endpoints,3848
pdaf,exceptions,28
pdaf,hold_slack_ns,0.095815
pdaf,max_delays_ns,12
pdaf,outline_aspect,3.40269
pdaf,period_ns,12.12
pdaf,power_mw,84.7814
pdaf,setup_slack_ns,1.15314
pdaf,synth_cells,31175
pdaf,timed_endpoints,37356
pdaf,wire_length_um,1.78407e+06
