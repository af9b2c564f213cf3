name,figure,value
needlefish_bf,bench_conflict_stalls,0
needlefish_bf,bench_lanes,4
needlefish_bf,bench_transmit_cycles,279947
needlefish_bf,bench_transmit_elements,256
needlefish_bf,cell_area_um2,8856.87
needlefish_bf,core_area_um2,62794
needlefish_bf,die_area_um2,67021.9
needlefish_bf,excepted_endpoints,176
needlefish_bf,exceptions,7
needlefish_bf,hold_slack_ns,0.009741
needlefish_bf,max_delays_ns,0.941
needlefish_bf,period_ns,0.941
needlefish_bf,power_mw,164.075
needlefish_bf,setup_slack_ns,0.042342
needlefish_bf,synth_cells,46494
needlefish_bf,timed_endpoints,49130
needlefish_bf,transmit_bound_ratio,0.933157
needlefish_bf,wire_length_um,544300
