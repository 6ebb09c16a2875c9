name,figure,value
trigger_engine,bench_event_to_put_cycles,6
trigger_engine,bench_launches_per_cycle,1
trigger_engine,bench_updates_per_cycle,2
trigger_engine,cell_area_um2,7554.39
trigger_engine,core_area_um2,60548.8
trigger_engine,die_area_um2,62783.4
trigger_engine,excepted_endpoints,27342
trigger_engine,exceptions,14
trigger_engine,hold_slack_ns,0.012964
trigger_engine,max_delays_ns,11
trigger_engine,period_ns,1.17647
trigger_engine,power_mw,94.9759
trigger_engine,setup_slack_ns,0.035953
trigger_engine,synth_cells,39856
trigger_engine,timed_endpoints,50892
trigger_engine,wire_length_um,628829
trigger_engine_arm,bench_event_to_put_cycles,6
trigger_engine_arm,bench_launches_per_cycle,1
trigger_engine_arm,bench_updates_per_cycle,2
trigger_engine_arm,cell_area_um2,9642.42
trigger_engine_arm,core_area_um2,60548.8
trigger_engine_arm,die_area_um2,62783.4
trigger_engine_arm,excepted_endpoints,27858
trigger_engine_arm,exceptions,14
trigger_engine_arm,hold_slack_ns,0.012196
trigger_engine_arm,max_delays_ns,11
trigger_engine_arm,period_ns,1.17647
trigger_engine_arm,power_mw,95.9383
trigger_engine_arm,setup_slack_ns,0.044475
trigger_engine_arm,synth_cells,56159
trigger_engine_arm,timed_endpoints,51752
trigger_engine_arm,wire_length_um,847490
trigger_engine_compact,bench_event_to_put_cycles,6
trigger_engine_compact,bench_launches_per_cycle,1
trigger_engine_compact,bench_updates_per_cycle,2
trigger_engine_compact,cell_area_um2,10048
trigger_engine_compact,core_area_um2,51851.1
trigger_engine_compact,die_area_um2,53887.7
trigger_engine_compact,excepted_endpoints,27858
trigger_engine_compact,exceptions,14
trigger_engine_compact,hold_slack_ns,0.012551
trigger_engine_compact,max_delays_ns,11
trigger_engine_compact,period_ns,1.17647
trigger_engine_compact,power_mw,95.9928
trigger_engine_compact,setup_slack_ns,0.062265
trigger_engine_compact,synth_cells,56969
trigger_engine_compact,timed_endpoints,51752
trigger_engine_compact,wire_length_um,874318
trigger_engine_eco,bench_event_to_put_cycles,6
trigger_engine_eco,bench_launches_per_cycle,1
trigger_engine_eco,bench_updates_per_cycle,2
trigger_engine_eco,cell_area_um2,7554.39
trigger_engine_eco,core_area_um2,60548.8
trigger_engine_eco,die_area_um2,62783.4
trigger_engine_eco,excepted_endpoints,27342
trigger_engine_eco,exceptions,14
trigger_engine_eco,hold_slack_ns,0.012964
trigger_engine_eco,max_delays_ns,11
trigger_engine_eco,period_ns,1.17647
trigger_engine_eco,power_mw,94.9935
trigger_engine_eco,setup_slack_ns,0.035953
trigger_engine_eco,synth_cells,39856
trigger_engine_eco,timed_endpoints,50892
trigger_engine_eco,wire_length_um,637399
trigger_engine_eco_arm,bench_event_to_put_cycles,6
trigger_engine_eco_arm,bench_launches_per_cycle,1
trigger_engine_eco_arm,bench_updates_per_cycle,2
trigger_engine_eco_arm,cell_area_um2,9644.19
trigger_engine_eco_arm,core_area_um2,60548.8
trigger_engine_eco_arm,die_area_um2,62783.4
trigger_engine_eco_arm,eco_cells_added_or_moved,170
trigger_engine_eco_arm,excepted_endpoints,27858
trigger_engine_eco_arm,exceptions,14
trigger_engine_eco_arm,hold_slack_ns,0.012196
trigger_engine_eco_arm,max_delays_ns,11
trigger_engine_eco_arm,period_ns,1.17647
trigger_engine_eco_arm,power_mw,95.9608
trigger_engine_eco_arm,setup_slack_ns,0.044477
trigger_engine_eco_arm,synth_cells,56159
trigger_engine_eco_arm,timed_endpoints,51752
trigger_engine_eco_arm,wire_length_um,856684
trigger_engine_eco_put,bench_event_to_put_cycles,6
trigger_engine_eco_put,bench_launches_per_cycle,1
trigger_engine_eco_put,bench_updates_per_cycle,2
trigger_engine_eco_put,cell_area_um2,7647.31
trigger_engine_eco_put,core_area_um2,60548.8
trigger_engine_eco_put,die_area_um2,62783.4
trigger_engine_eco_put,excepted_endpoints,27342
trigger_engine_eco_put,exceptions,14
trigger_engine_eco_put,hold_slack_ns,0.012938
trigger_engine_eco_put,max_delays_ns,11
trigger_engine_eco_put,period_ns,1.17647
trigger_engine_eco_put,power_mw,94.8937
trigger_engine_eco_put,setup_slack_ns,0.033489
trigger_engine_eco_put,synth_cells,39979
trigger_engine_eco_put,timed_endpoints,50892
trigger_engine_eco_put,wire_length_um,637478
trigger_engine_eco_spare,bench_event_to_put_cycles,6
trigger_engine_eco_spare,bench_launches_per_cycle,1
trigger_engine_eco_spare,bench_updates_per_cycle,2
trigger_engine_eco_spare,cell_area_um2,7828.8
trigger_engine_eco_spare,core_area_um2,60548.8
trigger_engine_eco_spare,die_area_um2,62783.4
trigger_engine_eco_spare,excepted_endpoints,27342
trigger_engine_eco_spare,exceptions,14
trigger_engine_eco_spare,hold_slack_ns,0.012961
trigger_engine_eco_spare,max_delays_ns,11
trigger_engine_eco_spare,period_ns,1.17647
trigger_engine_eco_spare,power_mw,95.1238
trigger_engine_eco_spare,setup_slack_ns,0.021365
trigger_engine_eco_spare,synth_cells,48998
trigger_engine_eco_spare,timed_endpoints,50892
trigger_engine_eco_spare,wire_length_um,667128
trigger_engine_eco_walker,bench_event_to_put_cycles,6
trigger_engine_eco_walker,bench_launches_per_cycle,1
trigger_engine_eco_walker,bench_updates_per_cycle,2
trigger_engine_eco_walker,cell_area_um2,7693.25
trigger_engine_eco_walker,core_area_um2,60548.8
trigger_engine_eco_walker,die_area_um2,62783.4
trigger_engine_eco_walker,excepted_endpoints,27342
trigger_engine_eco_walker,exceptions,14
trigger_engine_eco_walker,hold_slack_ns,0.012964
trigger_engine_eco_walker,max_delays_ns,11
trigger_engine_eco_walker,period_ns,1.17647
trigger_engine_eco_walker,power_mw,95.1212
trigger_engine_eco_walker,setup_slack_ns,0.021321
trigger_engine_eco_walker,synth_cells,39601
trigger_engine_eco_walker,timed_endpoints,50892
trigger_engine_eco_walker,wire_length_um,665324
trigger_engine_fast,bench_event_to_put_cycles,6
trigger_engine_fast,bench_launches_per_cycle,1
trigger_engine_fast,bench_updates_per_cycle,2
trigger_engine_fast,cell_area_um2,10535.9
trigger_engine_fast,core_area_um2,60548.8
trigger_engine_fast,die_area_um2,62783.4
trigger_engine_fast,excepted_endpoints,27858
trigger_engine_fast,exceptions,14
trigger_engine_fast,hold_slack_ns,0.012586
trigger_engine_fast,max_delays_ns,11
trigger_engine_fast,period_ns,1
trigger_engine_fast,power_mw,113.14
trigger_engine_fast,setup_slack_ns,0.020743
trigger_engine_fast,synth_cells,58576
trigger_engine_fast,timed_endpoints,51752
trigger_engine_fast,wire_length_um,892234
trigger_engine_put,bench_event_to_put_cycles,6
trigger_engine_put,bench_launches_per_cycle,1
trigger_engine_put,bench_updates_per_cycle,2
trigger_engine_put,cell_area_um2,7647.31
trigger_engine_put,core_area_um2,60548.8
trigger_engine_put,die_area_um2,62783.4
trigger_engine_put,excepted_endpoints,27342
trigger_engine_put,exceptions,14
trigger_engine_put,hold_slack_ns,0.012938
trigger_engine_put,max_delays_ns,11
trigger_engine_put,period_ns,1.17647
trigger_engine_put,power_mw,94.8754
trigger_engine_put,setup_slack_ns,0.033491
trigger_engine_put,synth_cells,39979
trigger_engine_put,timed_endpoints,50892
trigger_engine_put,wire_length_um,628709
trigger_engine_spare,bench_event_to_put_cycles,6
trigger_engine_spare,bench_launches_per_cycle,1
trigger_engine_spare,bench_updates_per_cycle,2
trigger_engine_spare,cell_area_um2,7819.05
trigger_engine_spare,core_area_um2,60548.8
trigger_engine_spare,die_area_um2,62783.4
trigger_engine_spare,excepted_endpoints,27342
trigger_engine_spare,exceptions,14
trigger_engine_spare,hold_slack_ns,0.012961
trigger_engine_spare,max_delays_ns,11
trigger_engine_spare,period_ns,1.17647
trigger_engine_spare,power_mw,95.1042
trigger_engine_spare,setup_slack_ns,0.016051
trigger_engine_spare,synth_cells,48900
trigger_engine_spare,timed_endpoints,50892
trigger_engine_spare,wire_length_um,658210
trigger_engine_walker,bench_event_to_put_cycles,6
trigger_engine_walker,bench_launches_per_cycle,1
trigger_engine_walker,bench_updates_per_cycle,2
trigger_engine_walker,cell_area_um2,7683.5
trigger_engine_walker,core_area_um2,60548.8
trigger_engine_walker,die_area_um2,62783.4
trigger_engine_walker,excepted_endpoints,27342
trigger_engine_walker,exceptions,14
trigger_engine_walker,hold_slack_ns,0.012964
trigger_engine_walker,max_delays_ns,11
trigger_engine_walker,period_ns,1.17647
trigger_engine_walker,power_mw,95.1016
trigger_engine_walker,setup_slack_ns,0.017393
trigger_engine_walker,synth_cells,39601
trigger_engine_walker,timed_endpoints,50892
trigger_engine_walker,wire_length_um,656580
