name,figure,value
lupine_iob,bench_dependent_write_cycles,13
lupine_iob,bench_device_round_trip_cycles,999
lupine_iob,bench_fabric_writes_per_kcycle,420
lupine_iob,bench_power_window_end_ns,21295
lupine_iob,bench_power_window_start_ns,19629
lupine_iob,cell_area_um2,3971.08
lupine_iob,core_area_um2,89589.6
lupine_iob,die_area_um2,89589.6
lupine_iob,excepted_endpoints,438
lupine_iob,exceptions,18
lupine_iob,hold_slack_ns,0.004346
lupine_iob,max_delays_ns,10.833
lupine_iob,period_ns,0.833
lupine_iob,power_mw,15.0364
lupine_iob,setup_slack_ns,-0.039459
lupine_iob,synth_cells,14482
lupine_iob,timed_endpoints,27169
lupine_iob,wire_length_um,740678
slot_bank,bench_dependent_write_cycles,13
slot_bank,bench_device_round_trip_cycles,999
slot_bank,bench_fabric_writes_per_kcycle,420
slot_bank,bench_power_window_end_ns,21295
slot_bank,bench_power_window_start_ns,19629
slot_bank,cell_area_um2,6264.38
slot_bank,core_area_um2,13222.3
slot_bank,die_area_um2,13471.9
slot_bank,excepted_endpoints,0
slot_bank,exceptions,4
slot_bank,hold_slack_ns,0.012605
slot_bank,period_ns,0.833
slot_bank,power_mw,75.017
slot_bank,setup_slack_ns,0.000913
slot_bank,synth_cells,28572
slot_bank,timed_endpoints,39728
slot_bank,wire_length_um,347136
