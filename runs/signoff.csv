name,figure,value
pdaf,bench_iteration_cycles,190
pdaf,cell_area_um2,484596
pdaf,core_area_um2,2.8403e+06
pdaf,die_area_um2,2.92731e+06
pdaf,eco_changed_cells,145
pdaf,excepted_endpoints,3852
pdaf,exceptions,28
pdaf,hold_slack_ns,0.075059
pdaf,max_delays_ns,14
pdaf,outline_aspect,3.40269
pdaf,period_ns,12.12
pdaf,power_mw,84.3796
pdaf,setup_slack_ns,0.387803
pdaf,synth_cells,31273
pdaf,timed_endpoints,37435
pdaf,wire_length_um,1.71788e+06
pdaf_100,bench_iteration_cycles,190
pdaf_100,cell_area_um2,499167
pdaf_100,core_area_um2,2.8403e+06
pdaf_100,die_area_um2,2.92731e+06
pdaf_100,eco_changed_cells,133
pdaf_100,excepted_endpoints,3862
pdaf_100,exceptions,28
pdaf_100,hold_slack_ns,0.082789
pdaf_100,max_delays_ns,12
pdaf_100,outline_aspect,3.40269
pdaf_100,period_ns,10
pdaf_100,power_mw,103.038
pdaf_100,setup_slack_ns,0.533059
pdaf_100,synth_cells,34099
pdaf_100,timed_endpoints,37510
pdaf_100,wire_length_um,1.74383e+06
pdaf_3to2,bench_iteration_cycles,190
pdaf_3to2,cell_area_um2,480839
pdaf_3to2,core_area_um2,2.83583e+06
pdaf_3to2,die_area_um2,2.90903e+06
pdaf_3to2,eco_changed_cells,136
pdaf_3to2,excepted_endpoints,3850
pdaf_3to2,exceptions,28
pdaf_3to2,hold_slack_ns,0.093004
pdaf_3to2,max_delays_ns,14
pdaf_3to2,outline_aspect,1.49993
pdaf_3to2,period_ns,12.12
pdaf_3to2,power_mw,84.4436
pdaf_3to2,setup_slack_ns,0.63116
pdaf_3to2,synth_cells,31273
pdaf_3to2,timed_endpoints,37434
pdaf_3to2,wire_length_um,1.68973e+06
pdaf_eco1,bench_iteration_cycles,190
pdaf_eco1,cell_area_um2,485139
pdaf_eco1,core_area_um2,2.8403e+06
pdaf_eco1,die_area_um2,2.92731e+06
pdaf_eco1,eco_changed_cells,336
pdaf_eco1,excepted_endpoints,3852
pdaf_eco1,exceptions,28
pdaf_eco1,hold_slack_ns,0.074244
pdaf_eco1,max_delays_ns,14
pdaf_eco1,outline_aspect,3.40269
pdaf_eco1,period_ns,12.12
pdaf_eco1,power_mw,84.526
pdaf_eco1,setup_slack_ns,0.385056
pdaf_eco1,synth_cells,32262
pdaf_eco1,timed_endpoints,37439
pdaf_eco1,wire_length_um,1.75763e+06
pdaf_eco1_metal,bench_iteration_cycles,190
pdaf_eco1_metal,cell_area_um2,484307
pdaf_eco1_metal,core_area_um2,2.8403e+06
pdaf_eco1_metal,die_area_um2,2.92731e+06
pdaf_eco1_metal,eco_changed_cells,0
pdaf_eco1_metal,excepted_endpoints,3852
pdaf_eco1_metal,exceptions,28
pdaf_eco1_metal,hold_slack_ns,0.07422
pdaf_eco1_metal,max_delays_ns,14
pdaf_eco1_metal,outline_aspect,3.40269
pdaf_eco1_metal,period_ns,12.12
pdaf_eco1_metal,power_mw,84.501
pdaf_eco1_metal,setup_slack_ns,0.285469
pdaf_eco1_metal,synth_cells,32262
pdaf_eco1_metal,timed_endpoints,37433
pdaf_eco1_metal,wire_length_um,1.74506e+06
pdaf_eco2,bench_iteration_cycles,190
pdaf_eco2,cell_area_um2,486041
pdaf_eco2,core_area_um2,2.8403e+06
pdaf_eco2,die_area_um2,2.92731e+06
pdaf_eco2,eco_changed_cells,345
pdaf_eco2,excepted_endpoints,3864
pdaf_eco2,exceptions,28
pdaf_eco2,hold_slack_ns,0.073939
pdaf_eco2,max_delays_ns,14
pdaf_eco2,outline_aspect,3.40269
pdaf_eco2,period_ns,12.12
pdaf_eco2,power_mw,84.5383
pdaf_eco2,setup_slack_ns,0.386922
pdaf_eco2,synth_cells,31564
pdaf_eco2,timed_endpoints,37487
pdaf_eco2,wire_length_um,1.76855e+06
pdaf_eco2_metal,bench_iteration_cycles,190
pdaf_eco2_metal,cell_area_um2,484307
pdaf_eco2_metal,core_area_um2,2.8403e+06
pdaf_eco2_metal,die_area_um2,2.92731e+06
pdaf_eco2_metal,eco_changed_cells,0
pdaf_eco2_metal,excepted_endpoints,3876
pdaf_eco2_metal,exceptions,28
pdaf_eco2_metal,hold_slack_ns,0.07432
pdaf_eco2_metal,max_delays_ns,14
pdaf_eco2_metal,outline_aspect,3.40269
pdaf_eco2_metal,period_ns,12.12
pdaf_eco2_metal,power_mw,84.5108
pdaf_eco2_metal,setup_slack_ns,0.301152
pdaf_eco2_metal,synth_cells,31564
pdaf_eco2_metal,timed_endpoints,37457
pdaf_eco2_metal,wire_length_um,1.76354e+06
pdaf_lp,bench_iteration_cycles,190
pdaf_lp,cell_area_um2,490123
pdaf_lp,core_area_um2,2.8403e+06
pdaf_lp,die_area_um2,2.92731e+06
pdaf_lp,eco_changed_cells,134
pdaf_lp,excepted_endpoints,3904
pdaf_lp,exceptions,28
pdaf_lp,hold_slack_ns,0.082421
pdaf_lp,logic_power_mw,28.1715
pdaf_lp,max_delays_ns,14
pdaf_lp,outline_aspect,3.40269
pdaf_lp,period_ns,12.12
pdaf_lp,power_mw,51.6136
pdaf_lp,setup_slack_ns,0.544475
pdaf_lp,synth_cells,31095
pdaf_lp,timed_endpoints,37531
pdaf_lp,wire_length_um,1.71509e+06
