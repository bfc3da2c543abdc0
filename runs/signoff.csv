name,figure,value
pdaf,bench_iteration_cycles,190
pdaf,cell_area_um2,488627
pdaf,core_area_um2,2.8403e+06
pdaf,die_area_um2,2.92731e+06
pdaf,excepted_endpoints,3848
pdaf,exceptions,28
pdaf,hold_slack_ns,0.105297
pdaf,max_delays_ns,14
pdaf,outline_aspect,3.40269
pdaf,period_ns,12.12
pdaf,power_mw,84.4728
pdaf,setup_slack_ns,0.516143
pdaf,synth_cells,31623
pdaf,timed_endpoints,37428
pdaf,wire_length_um,1.78655e+06
pdaf_eco1,bench_iteration_cycles,190
pdaf_eco1,cell_area_um2,489114
pdaf_eco1,core_area_um2,2.8403e+06
pdaf_eco1,die_area_um2,2.92731e+06
pdaf_eco1,eco_changed_cells,188
pdaf_eco1,excepted_endpoints,3848
pdaf_eco1,exceptions,28
pdaf_eco1,hold_slack_ns,0.105352
pdaf_eco1,max_delays_ns,14
pdaf_eco1,outline_aspect,3.40269
pdaf_eco1,period_ns,12.12
pdaf_eco1,power_mw,84.6264
pdaf_eco1,setup_slack_ns,0.51486
pdaf_eco1,synth_cells,31184
pdaf_eco1,timed_endpoints,37432
pdaf_eco1,wire_length_um,1.82276e+06
pdaf_eco2,bench_iteration_cycles,190
pdaf_eco2,cell_area_um2,489880
pdaf_eco2,core_area_um2,2.8403e+06
pdaf_eco2,die_area_um2,2.92731e+06
pdaf_eco2,eco_changed_cells,198
pdaf_eco2,excepted_endpoints,3860
pdaf_eco2,exceptions,28
pdaf_eco2,hold_slack_ns,0.105355
pdaf_eco2,max_delays_ns,14
pdaf_eco2,outline_aspect,3.40269
pdaf_eco2,period_ns,12.12
pdaf_eco2,power_mw,84.6452
pdaf_eco2,setup_slack_ns,0.514602
pdaf_eco2,synth_cells,31954
pdaf_eco2,timed_endpoints,37480
pdaf_eco2,wire_length_um,1.8358e+06
