name,figure,value
pdaf,bench_iteration_cycles,190
pdaf,cell_area_um2,484307
pdaf,core_area_um2,2.8403e+06
pdaf,die_area_um2,2.92731e+06
pdaf,excepted_endpoints,3850
pdaf,exceptions,28
pdaf,hold_slack_ns,0.07417
pdaf,max_delays_ns,14
pdaf,outline_aspect,3.40269
pdaf,period_ns,12.12
pdaf,power_mw,84.3585
pdaf,setup_slack_ns,0.411327
pdaf,synth_cells,31623
pdaf,timed_endpoints,37429
pdaf,wire_length_um,1.71111e+06
pdaf_100,bench_iteration_cycles,190
pdaf_100,cell_area_um2,498865
pdaf_100,core_area_um2,2.8403e+06
pdaf_100,die_area_um2,2.92731e+06
pdaf_100,excepted_endpoints,3860
pdaf_100,exceptions,28
pdaf_100,hold_slack_ns,0.082782
pdaf_100,max_delays_ns,12
pdaf_100,outline_aspect,3.40269
pdaf_100,period_ns,10
pdaf_100,power_mw,103.006
pdaf_100,setup_slack_ns,0.564818
pdaf_100,synth_cells,34164
pdaf_100,timed_endpoints,37504
pdaf_100,wire_length_um,1.73533e+06
pdaf_3to2,bench_iteration_cycles,190
pdaf_3to2,cell_area_um2,480571
pdaf_3to2,core_area_um2,2.83583e+06
pdaf_3to2,die_area_um2,2.90903e+06
pdaf_3to2,excepted_endpoints,3848
pdaf_3to2,exceptions,28
pdaf_3to2,hold_slack_ns,0.092243
pdaf_3to2,max_delays_ns,14
pdaf_3to2,outline_aspect,1.49993
pdaf_3to2,period_ns,12.12
pdaf_3to2,power_mw,84.4197
pdaf_3to2,setup_slack_ns,0.63091
pdaf_3to2,synth_cells,31623
pdaf_3to2,timed_endpoints,37428
pdaf_3to2,wire_length_um,1.68255e+06
pdaf_eco1,bench_iteration_cycles,190
pdaf_eco1,cell_area_um2,484807
pdaf_eco1,core_area_um2,2.8403e+06
pdaf_eco1,die_area_um2,2.92731e+06
pdaf_eco1,eco_changed_cells,194
pdaf_eco1,excepted_endpoints,3850
pdaf_eco1,exceptions,28
pdaf_eco1,hold_slack_ns,0.073856
pdaf_eco1,max_delays_ns,14
pdaf_eco1,outline_aspect,3.40269
pdaf_eco1,period_ns,12.12
pdaf_eco1,power_mw,84.5009
pdaf_eco1,setup_slack_ns,0.40915
pdaf_eco1,synth_cells,31184
pdaf_eco1,timed_endpoints,37433
pdaf_eco1,wire_length_um,1.74519e+06
pdaf_eco1_metal,bench_iteration_cycles,190
pdaf_eco1_metal,cell_area_um2,484307
pdaf_eco1_metal,core_area_um2,2.8403e+06
pdaf_eco1_metal,die_area_um2,2.92731e+06
pdaf_eco1_metal,eco_changed_cells,0
pdaf_eco1_metal,excepted_endpoints,3850
pdaf_eco1_metal,exceptions,28
pdaf_eco1_metal,hold_slack_ns,0.074148
pdaf_eco1_metal,max_delays_ns,14
pdaf_eco1_metal,outline_aspect,3.40269
pdaf_eco1_metal,period_ns,12.12
pdaf_eco1_metal,power_mw,84.4982
pdaf_eco1_metal,setup_slack_ns,0.283778
pdaf_eco1_metal,synth_cells,31184
pdaf_eco1_metal,timed_endpoints,37429
pdaf_eco1_metal,wire_length_um,1.74323e+06
pdaf_eco2,bench_iteration_cycles,190
pdaf_eco2,cell_area_um2,485707
pdaf_eco2,core_area_um2,2.8403e+06
pdaf_eco2,die_area_um2,2.92731e+06
pdaf_eco2,eco_changed_cells,207
pdaf_eco2,excepted_endpoints,3862
pdaf_eco2,exceptions,28
pdaf_eco2,hold_slack_ns,0.073855
pdaf_eco2,max_delays_ns,14
pdaf_eco2,outline_aspect,3.40269
pdaf_eco2,period_ns,12.12
pdaf_eco2,power_mw,84.5183
pdaf_eco2,setup_slack_ns,0.40679
pdaf_eco2,synth_cells,31954
pdaf_eco2,timed_endpoints,37481
pdaf_eco2,wire_length_um,1.75942e+06
pdaf_eco2_metal,bench_iteration_cycles,190
pdaf_eco2_metal,cell_area_um2,484307
pdaf_eco2_metal,core_area_um2,2.8403e+06
pdaf_eco2_metal,die_area_um2,2.92731e+06
pdaf_eco2_metal,eco_changed_cells,0
pdaf_eco2_metal,excepted_endpoints,3874
pdaf_eco2_metal,exceptions,28
pdaf_eco2_metal,hold_slack_ns,0.074144
pdaf_eco2_metal,max_delays_ns,14
pdaf_eco2_metal,outline_aspect,3.40269
pdaf_eco2_metal,period_ns,12.12
pdaf_eco2_metal,power_mw,84.5074
pdaf_eco2_metal,setup_slack_ns,0.300174
pdaf_eco2_metal,synth_cells,31954
pdaf_eco2_metal,timed_endpoints,37453
pdaf_eco2_metal,wire_length_um,1.75958e+06
pdaf_lp,bench_iteration_cycles,190
pdaf_lp,cell_area_um2,489855
pdaf_lp,core_area_um2,2.8403e+06
pdaf_lp,die_area_um2,2.92731e+06
pdaf_lp,excepted_endpoints,3902
pdaf_lp,exceptions,28
pdaf_lp,hold_slack_ns,0.081681
pdaf_lp,logic_power_mw,28.1498
pdaf_lp,max_delays_ns,14
pdaf_lp,outline_aspect,3.40269
pdaf_lp,period_ns,12.12
pdaf_lp,power_mw,51.592
pdaf_lp,setup_slack_ns,0.54019
pdaf_lp,synth_cells,31252
pdaf_lp,timed_endpoints,37525
pdaf_lp,wire_length_um,1.7042e+06
