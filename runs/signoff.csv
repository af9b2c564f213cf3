name,figure,value
needlefish_bf,bench_conflict_stalls,0
needlefish_bf,bench_lanes,4
needlefish_bf,bench_transmit_cycles,280142
needlefish_bf,bench_transmit_elements,256
needlefish_bf,cell_area_um2,10168.2
needlefish_bf,core_area_um2,62794
needlefish_bf,die_area_um2,67021.9
needlefish_bf,excepted_endpoints,176
needlefish_bf,exceptions,7
needlefish_bf,hold_slack_ns,0.009254
needlefish_bf,max_delays_ns,0.941
needlefish_bf,period_ns,0.941
needlefish_bf,power_mw,170.496
needlefish_bf,setup_slack_ns,0.170562
needlefish_bf,synth_cells,53792
needlefish_bf,timed_endpoints,59260
needlefish_bf,transmit_bound_ratio,0.933807
needlefish_bf,wire_length_um,566144
needlefish_bf8,bench_conflict_stalls,0
needlefish_bf8,bench_lanes,8
needlefish_bf8,bench_transmit_cycles,149070
needlefish_bf8,bench_transmit_elements,256
needlefish_bf8,cell_area_um2,15225.5
needlefish_bf8,core_area_um2,82011.9
needlefish_bf8,die_area_um2,83329.9
needlefish_bf8,excepted_endpoints,176
needlefish_bf8,exceptions,7
needlefish_bf8,hold_slack_ns,0.013803
needlefish_bf8,max_delays_ns,0.941
needlefish_bf8,period_ns,0.941
needlefish_bf8,power_mw,193.361
needlefish_bf8,setup_slack_ns,0.062539
needlefish_bf8,synth_cells,82900
needlefish_bf8,timed_endpoints,85948
needlefish_bf8,transmit_bound_ratio,0.931688
needlefish_bf8,wire_length_um,698177
needlefish_bf8_r2,bench_conflict_stalls,0
needlefish_bf8_r2,bench_lanes,8
needlefish_bf8_r2,bench_transmit_cycles,149070
needlefish_bf8_r2,bench_transmit_elements,256
needlefish_bf8_r2,cell_area_um2,15264.1
needlefish_bf8_r2,core_area_um2,82011.9
needlefish_bf8_r2,die_area_um2,83329.9
needlefish_bf8_r2,excepted_endpoints,184
needlefish_bf8_r2,exceptions,7
needlefish_bf8_r2,hold_slack_ns,0.013971
needlefish_bf8_r2,max_delays_ns,0.941
needlefish_bf8_r2,period_ns,0.941
needlefish_bf8_r2,power_mw,193.232
needlefish_bf8_r2,setup_slack_ns,0.045218
needlefish_bf8_r2,synth_cells,83066
needlefish_bf8_r2,timed_endpoints,85972
needlefish_bf8_r2,transmit_bound_ratio,0.931688
needlefish_bf8_r2,wire_length_um,696467
needlefish_bf_1250,bench_conflict_stalls,0
needlefish_bf_1250,bench_lanes,4
needlefish_bf_1250,bench_transmit_cycles,280142
needlefish_bf_1250,bench_transmit_elements,256
needlefish_bf_1250,cell_area_um2,10168.2
needlefish_bf_1250,core_area_um2,62794
needlefish_bf_1250,die_area_um2,67021.9
needlefish_bf_1250,excepted_endpoints,176
needlefish_bf_1250,exceptions,7
needlefish_bf_1250,hold_slack_ns,0.009254
needlefish_bf_1250,max_delays_ns,0.8
needlefish_bf_1250,period_ns,0.8
needlefish_bf_1250,power_mw,200.124
needlefish_bf_1250,setup_slack_ns,0.029562
needlefish_bf_1250,synth_cells,53792
needlefish_bf_1250,timed_endpoints,59260
needlefish_bf_1250,transmit_bound_ratio,0.933807
needlefish_bf_1250,wire_length_um,566144
needlefish_bf_1250_r2,bench_conflict_stalls,0
needlefish_bf_1250_r2,bench_lanes,4
needlefish_bf_1250_r2,bench_transmit_cycles,280142
needlefish_bf_1250_r2,bench_transmit_elements,256
needlefish_bf_1250_r2,cell_area_um2,10231.2
needlefish_bf_1250_r2,core_area_um2,62794
needlefish_bf_1250_r2,die_area_um2,67021.9
needlefish_bf_1250_r2,excepted_endpoints,180
needlefish_bf_1250_r2,exceptions,7
needlefish_bf_1250_r2,hold_slack_ns,0.009254
needlefish_bf_1250_r2,max_delays_ns,0.8
needlefish_bf_1250_r2,period_ns,0.8
needlefish_bf_1250_r2,power_mw,200.07
needlefish_bf_1250_r2,setup_slack_ns,0.030218
needlefish_bf_1250_r2,synth_cells,53179
needlefish_bf_1250_r2,timed_endpoints,59284
needlefish_bf_1250_r2,transmit_bound_ratio,0.933807
needlefish_bf_1250_r2,wire_length_um,567537
needlefish_bf_1250_r3,bench_conflict_stalls,0
needlefish_bf_1250_r3,bench_lanes,4
needlefish_bf_1250_r3,bench_transmit_cycles,280142
needlefish_bf_1250_r3,bench_transmit_elements,256
needlefish_bf_1250_r3,cell_area_um2,10231.2
needlefish_bf_1250_r3,core_area_um2,62794
needlefish_bf_1250_r3,die_area_um2,67021.9
needlefish_bf_1250_r3,excepted_endpoints,180
needlefish_bf_1250_r3,exceptions,7
needlefish_bf_1250_r3,hold_slack_ns,0.009254
needlefish_bf_1250_r3,max_delays_ns,0.8
needlefish_bf_1250_r3,period_ns,0.8
needlefish_bf_1250_r3,power_mw,200.071
needlefish_bf_1250_r3,setup_slack_ns,0.030218
needlefish_bf_1250_r3,synth_cells,53449
needlefish_bf_1250_r3,timed_endpoints,59288
needlefish_bf_1250_r3,transmit_bound_ratio,0.933807
needlefish_bf_1250_r3,wire_length_um,567919
needlefish_bf_1250_r4,bench_conflict_stalls,0
needlefish_bf_1250_r4,bench_lanes,4
needlefish_bf_1250_r4,bench_transmit_cycles,280142
needlefish_bf_1250_r4,bench_transmit_elements,256
needlefish_bf_1250_r4,cell_area_um2,10345.8
needlefish_bf_1250_r4,core_area_um2,62794
needlefish_bf_1250_r4,die_area_um2,67021.9
needlefish_bf_1250_r4,excepted_endpoints,192
needlefish_bf_1250_r4,exceptions,7
needlefish_bf_1250_r4,hold_slack_ns,0.014284
needlefish_bf_1250_r4,max_delays_ns,0.8
needlefish_bf_1250_r4,period_ns,0.8
needlefish_bf_1250_r4,power_mw,199.944
needlefish_bf_1250_r4,setup_slack_ns,0.01102
needlefish_bf_1250_r4,synth_cells,53744
needlefish_bf_1250_r4,timed_endpoints,59324
needlefish_bf_1250_r4,transmit_bound_ratio,0.933807
needlefish_bf_1250_r4,wire_length_um,564093
needlefish_bf_lp,bench_conflict_stalls,0
needlefish_bf_lp,bench_lanes,4
needlefish_bf_lp,bench_transmit_cycles,280142
needlefish_bf_lp,bench_transmit_elements,256
needlefish_bf_lp,cell_area_um2,10082.2
needlefish_bf_lp,core_area_um2,62794
needlefish_bf_lp,die_area_um2,67021.9
needlefish_bf_lp,excepted_endpoints,192
needlefish_bf_lp,exceptions,7
needlefish_bf_lp,hold_slack_ns,0.01423
needlefish_bf_lp,max_delays_ns,0.941
needlefish_bf_lp,period_ns,0.941
needlefish_bf_lp,power_mw,115.454
needlefish_bf_lp,setup_slack_ns,0.047755
needlefish_bf_lp,synth_cells,52469
needlefish_bf_lp,timed_endpoints,59372
needlefish_bf_lp,transmit_bound_ratio,0.933807
needlefish_bf_lp,wire_length_um,582173
needlefish_bf_r2,bench_conflict_stalls,0
needlefish_bf_r2,bench_lanes,4
needlefish_bf_r2,bench_transmit_cycles,280142
needlefish_bf_r2,bench_transmit_elements,256
needlefish_bf_r2,cell_area_um2,10231.2
needlefish_bf_r2,core_area_um2,62794
needlefish_bf_r2,die_area_um2,67021.9
needlefish_bf_r2,excepted_endpoints,180
needlefish_bf_r2,exceptions,7
needlefish_bf_r2,hold_slack_ns,0.009254
needlefish_bf_r2,max_delays_ns,0.941
needlefish_bf_r2,period_ns,0.941
needlefish_bf_r2,power_mw,170.456
needlefish_bf_r2,setup_slack_ns,0.171218
needlefish_bf_r2,synth_cells,53179
needlefish_bf_r2,timed_endpoints,59284
needlefish_bf_r2,transmit_bound_ratio,0.933807
needlefish_bf_r2,wire_length_um,567537
needlefish_bf_r3,bench_conflict_stalls,0
needlefish_bf_r3,bench_lanes,4
needlefish_bf_r3,bench_transmit_cycles,280142
needlefish_bf_r3,bench_transmit_elements,256
needlefish_bf_r3,cell_area_um2,10231.2
needlefish_bf_r3,core_area_um2,62794
needlefish_bf_r3,die_area_um2,67021.9
needlefish_bf_r3,excepted_endpoints,180
needlefish_bf_r3,exceptions,7
needlefish_bf_r3,hold_slack_ns,0.009254
needlefish_bf_r3,max_delays_ns,0.941
needlefish_bf_r3,period_ns,0.941
needlefish_bf_r3,power_mw,170.456
needlefish_bf_r3,setup_slack_ns,0.171218
needlefish_bf_r3,synth_cells,53449
needlefish_bf_r3,timed_endpoints,59288
needlefish_bf_r3,transmit_bound_ratio,0.933807
needlefish_bf_r3,wire_length_um,567919
needlefish_bf_r4,bench_conflict_stalls,0
needlefish_bf_r4,bench_lanes,4
needlefish_bf_r4,bench_transmit_cycles,280142
needlefish_bf_r4,bench_transmit_elements,256
needlefish_bf_r4,cell_area_um2,10345.8
needlefish_bf_r4,core_area_um2,62794
needlefish_bf_r4,die_area_um2,67021.9
needlefish_bf_r4,excepted_endpoints,192
needlefish_bf_r4,exceptions,7
needlefish_bf_r4,hold_slack_ns,0.014284
needlefish_bf_r4,max_delays_ns,0.941
needlefish_bf_r4,period_ns,0.941
needlefish_bf_r4,power_mw,170.349
needlefish_bf_r4,setup_slack_ns,0.15202
needlefish_bf_r4,synth_cells,53744
needlefish_bf_r4,timed_endpoints,59324
needlefish_bf_r4,transmit_bound_ratio,0.933807
needlefish_bf_r4,wire_length_um,564093
