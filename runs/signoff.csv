name,figure,value
issue_engine,bench_dependent_write_cycles,13
issue_engine,bench_device_round_trip_cycles,999
issue_engine,bench_fabric_writes_per_kcycle,420
issue_engine,bench_power_window_end_ns,21312
issue_engine,bench_power_window_start_ns,19646
issue_engine,cell_area_um2,12985.6
issue_engine,core_area_um2,19019.8
issue_engine,die_area_um2,19322.6
issue_engine,excepted_endpoints,0
issue_engine,exceptions,2
issue_engine,hold_slack_ns,0.008708
issue_engine,period_ns,0.833
issue_engine,power_mw,27.9462
issue_engine,setup_slack_ns,0.02005
issue_engine,synth_cells,58179
issue_engine,timed_endpoints,85642
issue_engine,wire_length_um,585462
issue_engine_eco,bench_dependent_write_cycles,13
issue_engine_eco,bench_device_round_trip_cycles,999
issue_engine_eco,bench_fabric_writes_per_kcycle,420
issue_engine_eco,bench_power_window_end_ns,21312
issue_engine_eco,bench_power_window_start_ns,19646
issue_engine_eco,cell_area_um2,12965.5
issue_engine_eco,core_area_um2,19019.8
issue_engine_eco,die_area_um2,19322.6
issue_engine_eco,excepted_endpoints,0
issue_engine_eco,exceptions,4
issue_engine_eco,hold_slack_ns,0.008609
issue_engine_eco,period_ns,0.833
issue_engine_eco,power_mw,27.9571
issue_engine_eco,setup_slack_ns,0.036817
issue_engine_eco,synth_cells,57733
issue_engine_eco,timed_endpoints,85642
issue_engine_eco,wire_length_um,563098
lupine_iob,bench_dependent_write_cycles,13
lupine_iob,bench_device_round_trip_cycles,999
lupine_iob,bench_fabric_writes_per_kcycle,420
lupine_iob,bench_power_window_end_ns,21312
lupine_iob,bench_power_window_start_ns,19646
lupine_iob,cell_area_um2,3858.15
lupine_iob,core_area_um2,88992.6
lupine_iob,die_area_um2,89366.6
lupine_iob,excepted_endpoints,438
lupine_iob,exceptions,18
lupine_iob,hold_slack_ns,0.009759
lupine_iob,max_delays_ns,10.833
lupine_iob,period_ns,0.833
lupine_iob,power_mw,144.193
lupine_iob,setup_slack_ns,0.009558
lupine_iob,synth_cells,14327
lupine_iob,timed_endpoints,26785
lupine_iob,wire_length_um,339250
lupine_iob_eco,bench_dependent_write_cycles,13
lupine_iob_eco,bench_device_round_trip_cycles,999
lupine_iob_eco,bench_fabric_writes_per_kcycle,420
lupine_iob_eco,bench_power_window_end_ns,21312
lupine_iob_eco,bench_power_window_start_ns,19646
lupine_iob_eco,cell_area_um2,3962.13
lupine_iob_eco,core_area_um2,89589.6
lupine_iob_eco,die_area_um2,89589.6
lupine_iob_eco,excepted_endpoints,438
lupine_iob_eco,exceptions,18
lupine_iob_eco,hold_slack_ns,0.009134
lupine_iob_eco,max_delays_ns,10.833
lupine_iob_eco,period_ns,0.833
lupine_iob_eco,power_mw,341.497
lupine_iob_eco,setup_slack_ns,0.006393
lupine_iob_eco,synth_cells,14651
lupine_iob_eco,timed_endpoints,27425
lupine_iob_eco,wire_length_um,342211
slot_bank,bench_dependent_write_cycles,13
slot_bank,bench_device_round_trip_cycles,999
slot_bank,bench_fabric_writes_per_kcycle,420
slot_bank,bench_power_window_end_ns,21312
slot_bank,bench_power_window_start_ns,19646
slot_bank,cell_area_um2,6144.83
slot_bank,core_area_um2,13171.5
slot_bank,die_area_um2,13420.6
slot_bank,excepted_endpoints,0
slot_bank,exceptions,2
slot_bank,hold_slack_ns,0.010942
slot_bank,period_ns,0.833
slot_bank,power_mw,25.7335
slot_bank,setup_slack_ns,0.023543
slot_bank,synth_cells,28578
slot_bank,timed_endpoints,39442
slot_bank,wire_length_um,327119
