name,figure,value
trigger_engine,bench_event_to_put_cycles,6
trigger_engine,bench_launches_per_cycle,1
trigger_engine,bench_updates_per_cycle,2
trigger_engine,cell_area_um2,7498.42
trigger_engine,core_area_um2,60380.8
trigger_engine,die_area_um2,62652.3
trigger_engine,excepted_endpoints,252
trigger_engine,exceptions,14
trigger_engine,hold_slack_ns,0.012593
trigger_engine,max_delays_ns,1
trigger_engine,period_ns,1.17647
trigger_engine,power_mw,94.8147
trigger_engine,setup_slack_ns,0.061212
trigger_engine,synth_cells,39420
trigger_engine,timed_endpoints,41734
trigger_engine,wire_length_um,632122
trigger_engine_eco,bench_event_to_put_cycles,6
trigger_engine_eco,bench_launches_per_cycle,1
trigger_engine_eco,bench_updates_per_cycle,2
trigger_engine_eco,cell_area_um2,7498.42
trigger_engine_eco,core_area_um2,60380.8
trigger_engine_eco,die_area_um2,62652.3
trigger_engine_eco,excepted_endpoints,252
trigger_engine_eco,exceptions,14
trigger_engine_eco,hold_slack_ns,0.012593
trigger_engine_eco,max_delays_ns,1
trigger_engine_eco,period_ns,1.17647
trigger_engine_eco,power_mw,94.8333
trigger_engine_eco,setup_slack_ns,0.061202
trigger_engine_eco,synth_cells,39420
trigger_engine_eco,timed_endpoints,41734
trigger_engine_eco,wire_length_um,640306
