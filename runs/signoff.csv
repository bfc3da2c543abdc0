name,figure,value
pdaf,bench_iteration_cycles,190
pdaf,cell_area_um2,492419
pdaf,core_area_um2,2.8403e+06
pdaf,die_area_um2,2.92731e+06
pdaf,excepted_endpoints,3848
pdaf,exceptions,28
pdaf,hold_slack_ns,0.097511
pdaf,max_delays_ns,14
pdaf,outline_aspect,3.40269
pdaf,period_ns,12.12
pdaf,power_mw,85.3517
pdaf,setup_slack_ns,0.574544
pdaf,synth_cells,31623
pdaf,timed_endpoints,37428
pdaf,wire_length_um,1.7142e+06
pdaf_eco1,bench_iteration_cycles,190
pdaf_eco1,cell_area_um2,492811
pdaf_eco1,core_area_um2,2.8403e+06
pdaf_eco1,die_area_um2,2.92731e+06
pdaf_eco1,eco_changed_cells,173
pdaf_eco1,excepted_endpoints,3848
pdaf_eco1,exceptions,28
pdaf_eco1,hold_slack_ns,0.097369
pdaf_eco1,max_delays_ns,14
pdaf_eco1,outline_aspect,3.40269
pdaf_eco1,period_ns,12.12
pdaf_eco1,power_mw,85.4914
pdaf_eco1,setup_slack_ns,0.574184
pdaf_eco1,synth_cells,31184
pdaf_eco1,timed_endpoints,37432
pdaf_eco1,wire_length_um,1.74767e+06
pdaf_eco1_metal,bench_iteration_cycles,190
pdaf_eco1_metal,cell_area_um2,492419
pdaf_eco1_metal,core_area_um2,2.8403e+06
pdaf_eco1_metal,die_area_um2,2.92731e+06
pdaf_eco1_metal,eco_changed_cells,0
pdaf_eco1_metal,excepted_endpoints,3848
pdaf_eco1_metal,exceptions,28
pdaf_eco1_metal,hold_slack_ns,0.092925
pdaf_eco1_metal,max_delays_ns,14
pdaf_eco1_metal,outline_aspect,3.40269
pdaf_eco1_metal,period_ns,12.12
pdaf_eco1_metal,power_mw,85.486
pdaf_eco1_metal,setup_slack_ns,0.574544
pdaf_eco1_metal,synth_cells,31184
pdaf_eco1_metal,timed_endpoints,37428
pdaf_eco1_metal,wire_length_um,1.74614e+06
pdaf_eco2,bench_iteration_cycles,190
pdaf_eco2,cell_area_um2,493637
pdaf_eco2,core_area_um2,2.8403e+06
pdaf_eco2,die_area_um2,2.92731e+06
pdaf_eco2,eco_changed_cells,209
pdaf_eco2,excepted_endpoints,3860
pdaf_eco2,exceptions,28
pdaf_eco2,hold_slack_ns,0.082049
pdaf_eco2,max_delays_ns,14
pdaf_eco2,outline_aspect,3.40269
pdaf_eco2,period_ns,12.12
pdaf_eco2,power_mw,85.5204
pdaf_eco2,setup_slack_ns,0.574184
pdaf_eco2,synth_cells,31954
pdaf_eco2,timed_endpoints,37480
pdaf_eco2,wire_length_um,1.76324e+06
