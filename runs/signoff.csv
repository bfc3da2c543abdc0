name,figure,value
pdaf,bench_iteration_cycles,190
pdaf,cell_area_um2,481496
pdaf,core_area_um2,2.8403e+06
pdaf,die_area_um2,2.92731e+06
pdaf,excepted_endpoints,3850
pdaf,exceptions,28
pdaf,hold_slack_ns,0.056375
pdaf,max_delays_ns,14
pdaf,outline_aspect,3.40269
pdaf,period_ns,12.12
pdaf,power_mw,84.046
pdaf,setup_slack_ns,0.378697
pdaf,synth_cells,31273
pdaf,timed_endpoints,37434
pdaf,wire_length_um,1.69422e+06
pdaf_100,bench_iteration_cycles,190
pdaf_100,cell_area_um2,500814
pdaf_100,core_area_um2,2.8403e+06
pdaf_100,die_area_um2,2.92731e+06
pdaf_100,excepted_endpoints,3862
pdaf_100,exceptions,28
pdaf_100,hold_slack_ns,0.097097
pdaf_100,max_delays_ns,12
pdaf_100,outline_aspect,3.40269
pdaf_100,period_ns,10
pdaf_100,power_mw,103.758
pdaf_100,setup_slack_ns,0.484429
pdaf_100,synth_cells,34099
pdaf_100,timed_endpoints,37510
pdaf_100,wire_length_um,1.75535e+06
pdaf_3to2,bench_iteration_cycles,190
pdaf_3to2,cell_area_um2,484066
pdaf_3to2,core_area_um2,2.83142e+06
pdaf_3to2,die_area_um2,2.90455e+06
pdaf_3to2,excepted_endpoints,3850
pdaf_3to2,exceptions,28
pdaf_3to2,hold_slack_ns,0.083658
pdaf_3to2,max_delays_ns,14
pdaf_3to2,outline_aspect,1.49762
pdaf_3to2,period_ns,12.12
pdaf_3to2,power_mw,84.2067
pdaf_3to2,setup_slack_ns,0.386883
pdaf_3to2,synth_cells,31273
pdaf_3to2,timed_endpoints,37434
pdaf_3to2,wire_length_um,1.70918e+06
pdaf_eco1,bench_iteration_cycles,190
pdaf_eco1,cell_area_um2,482040
pdaf_eco1,core_area_um2,2.8403e+06
pdaf_eco1,die_area_um2,2.92731e+06
pdaf_eco1,eco_changed_cells,207
pdaf_eco1,excepted_endpoints,3852
pdaf_eco1,exceptions,28
pdaf_eco1,hold_slack_ns,0.091768
pdaf_eco1,max_delays_ns,14
pdaf_eco1,outline_aspect,3.40269
pdaf_eco1,period_ns,12.12
pdaf_eco1,power_mw,84.19
pdaf_eco1,setup_slack_ns,0.378434
pdaf_eco1,synth_cells,32262
pdaf_eco1,timed_endpoints,37439
pdaf_eco1,wire_length_um,1.72921e+06
pdaf_eco1_metal,bench_iteration_cycles,190
pdaf_eco1_metal,cell_area_um2,484307
pdaf_eco1_metal,core_area_um2,2.8403e+06
pdaf_eco1_metal,die_area_um2,2.92731e+06
pdaf_eco1_metal,eco_changed_cells,0
pdaf_eco1_metal,excepted_endpoints,3852
pdaf_eco1_metal,exceptions,28
pdaf_eco1_metal,hold_slack_ns,0.074146
pdaf_eco1_metal,max_delays_ns,14
pdaf_eco1_metal,outline_aspect,3.40269
pdaf_eco1_metal,period_ns,12.12
pdaf_eco1_metal,power_mw,84.4986
pdaf_eco1_metal,setup_slack_ns,0.284418
pdaf_eco1_metal,synth_cells,32262
pdaf_eco1_metal,timed_endpoints,37433
pdaf_eco1_metal,wire_length_um,1.7449e+06
pdaf_eco2,bench_iteration_cycles,190
pdaf_eco2,cell_area_um2,482788
pdaf_eco2,core_area_um2,2.8403e+06
pdaf_eco2,die_area_um2,2.92731e+06
pdaf_eco2,eco_changed_cells,192
pdaf_eco2,excepted_endpoints,3864
pdaf_eco2,exceptions,28
pdaf_eco2,hold_slack_ns,0.091753
pdaf_eco2,max_delays_ns,14
pdaf_eco2,outline_aspect,3.40269
pdaf_eco2,period_ns,12.12
pdaf_eco2,power_mw,84.2088
pdaf_eco2,setup_slack_ns,0.253668
pdaf_eco2,synth_cells,31564
pdaf_eco2,timed_endpoints,37487
pdaf_eco2,wire_length_um,1.74293e+06
pdaf_eco2_metal,bench_iteration_cycles,190
pdaf_eco2_metal,cell_area_um2,484307
pdaf_eco2_metal,core_area_um2,2.8403e+06
pdaf_eco2_metal,die_area_um2,2.92731e+06
pdaf_eco2_metal,eco_changed_cells,0
pdaf_eco2_metal,excepted_endpoints,3876
pdaf_eco2_metal,exceptions,28
pdaf_eco2_metal,hold_slack_ns,0.074143
pdaf_eco2_metal,max_delays_ns,14
pdaf_eco2_metal,outline_aspect,3.40269
pdaf_eco2_metal,period_ns,12.12
pdaf_eco2_metal,power_mw,84.508
pdaf_eco2_metal,setup_slack_ns,0.300423
pdaf_eco2_metal,synth_cells,31564
pdaf_eco2_metal,timed_endpoints,37457
pdaf_eco2_metal,wire_length_um,1.76208e+06
pdaf_lp,bench_iteration_cycles,190
pdaf_lp,cell_area_um2,486326
pdaf_lp,core_area_um2,2.8403e+06
pdaf_lp,die_area_um2,2.92731e+06
pdaf_lp,excepted_endpoints,3902
pdaf_lp,exceptions,28
pdaf_lp,hold_slack_ns,0.077928
pdaf_lp,logic_power_mw,28.2055
pdaf_lp,max_delays_ns,14
pdaf_lp,outline_aspect,3.40269
pdaf_lp,period_ns,12.12
pdaf_lp,power_mw,51.6465
pdaf_lp,setup_slack_ns,0.33785
pdaf_lp,synth_cells,31095
pdaf_lp,timed_endpoints,37530
pdaf_lp,wire_length_um,1.73457e+06
