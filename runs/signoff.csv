name,figure,value
ocelot_sre,bench_restore_cycles_per_frame,24
ocelot_sre,bench_snapshot_cycles_per_frame,24
ocelot_sre,bench_trigger_to_freeze_cycles,3
ocelot_sre,cell_area_um2,9797.37
ocelot_sre,core_area_um2,44466.2
ocelot_sre,die_area_um2,46306.7
ocelot_sre,excepted_endpoints,3142
ocelot_sre,exceptions,18
ocelot_sre,hold_slack_ns,0.01188
ocelot_sre,max_delays_ns,0.941176
ocelot_sre,period_ns,0.941176
ocelot_sre,power_mw,59.999
ocelot_sre,setup_slack_ns,0.02509
ocelot_sre,synth_cells,46407
ocelot_sre,timed_endpoints,70938
ocelot_sre,wire_length_um,486491
ocelot_sre_1062,bench_restore_check_cycles,6158
ocelot_sre_1062,bench_restore_cycles_per_frame,24
ocelot_sre_1062,bench_snapshot_cycles_per_frame,24
ocelot_sre_1062,bench_trigger_to_freeze_cycles,3
ocelot_sre_1062,cell_area_um2,10053
ocelot_sre_1062,core_area_um2,44466.2
ocelot_sre_1062,die_area_um2,46306.7
ocelot_sre_1062,excepted_endpoints,3116
ocelot_sre_1062,exceptions,19
ocelot_sre_1062,hold_slack_ns,0.009843
ocelot_sre_1062,max_delays_ns,2.82353
ocelot_sre_1062,period_ns,0.941176
ocelot_sre_1062,power_mw,30.9936
ocelot_sre_1062,setup_slack_ns,0.162442
ocelot_sre_1062,synth_cells,47335
ocelot_sre_1062,timed_endpoints,71532
ocelot_sre_1062,wire_length_um,514949
ocelot_sre_1250,bench_restore_check_cycles,6158
ocelot_sre_1250,bench_restore_cycles_per_frame,24
ocelot_sre_1250,bench_snapshot_cycles_per_frame,24
ocelot_sre_1250,bench_trigger_to_freeze_cycles,3
ocelot_sre_1250,cell_area_um2,10053
ocelot_sre_1250,core_area_um2,44466.2
ocelot_sre_1250,die_area_um2,46306.7
ocelot_sre_1250,excepted_endpoints,3116
ocelot_sre_1250,exceptions,19
ocelot_sre_1250,hold_slack_ns,0.009843
ocelot_sre_1250,max_delays_ns,2.4
ocelot_sre_1250,period_ns,0.8
ocelot_sre_1250,power_mw,34.9395
ocelot_sre_1250,setup_slack_ns,0.05284
ocelot_sre_1250,synth_cells,47335
ocelot_sre_1250,timed_endpoints,71532
ocelot_sre_1250,wire_length_um,514949
ocelot_sre_1_2,bench_restore_check_cycles,6158
ocelot_sre_1_2,bench_restore_cycles_per_frame,24
ocelot_sre_1_2,bench_snapshot_cycles_per_frame,24
ocelot_sre_1_2,bench_trigger_to_freeze_cycles,3
ocelot_sre_1_2,cell_area_um2,9980.93
ocelot_sre_1_2,core_area_um2,44466.2
ocelot_sre_1_2,die_area_um2,46306.7
ocelot_sre_1_2,excepted_endpoints,3150
ocelot_sre_1_2,exceptions,18
ocelot_sre_1_2,hold_slack_ns,0.006532
ocelot_sre_1_2,max_delays_ns,0.941176
ocelot_sre_1_2,period_ns,0.941176
ocelot_sre_1_2,power_mw,60.185
ocelot_sre_1_2,setup_slack_ns,0.02509
ocelot_sre_1_2,synth_cells,47061
ocelot_sre_1_2,timed_endpoints,71530
ocelot_sre_1_2,wire_length_um,513969
ocelot_sre_2_0,bench_restore_check_cycles,6158
ocelot_sre_2_0,bench_restore_cycles_per_frame,24
ocelot_sre_2_0,bench_snapshot_cycles_per_frame,24
ocelot_sre_2_0,bench_trigger_to_freeze_cycles,3
ocelot_sre_2_0,cell_area_um2,9891.47
ocelot_sre_2_0,core_area_um2,44466.2
ocelot_sre_2_0,die_area_um2,46306.7
ocelot_sre_2_0,excepted_endpoints,3142
ocelot_sre_2_0,exceptions,18
ocelot_sre_2_0,hold_slack_ns,0.009999
ocelot_sre_2_0,max_delays_ns,0.941176
ocelot_sre_2_0,period_ns,0.941176
ocelot_sre_2_0,power_mw,30.9653
ocelot_sre_2_0,setup_slack_ns,0.014791
ocelot_sre_2_0,synth_cells,47147
ocelot_sre_2_0,timed_endpoints,71550
ocelot_sre_2_0,wire_length_um,484173
ocelot_sre_eco,bench_restore_cycles_per_frame,24
ocelot_sre_eco,bench_snapshot_cycles_per_frame,24
ocelot_sre_eco,bench_trigger_to_freeze_cycles,3
ocelot_sre_eco,cell_area_um2,9797.67
ocelot_sre_eco,core_area_um2,44466.2
ocelot_sre_eco,die_area_um2,46306.7
ocelot_sre_eco,excepted_endpoints,3142
ocelot_sre_eco,exceptions,18
ocelot_sre_eco,hold_slack_ns,0.01188
ocelot_sre_eco,max_delays_ns,0.941176
ocelot_sre_eco,period_ns,0.941176
ocelot_sre_eco,power_mw,59.9989
ocelot_sre_eco,setup_slack_ns,0.02509
ocelot_sre_eco,synth_cells,46407
ocelot_sre_eco,timed_endpoints,70938
ocelot_sre_eco,wire_length_um,486501
