name,figure,value
ffm_slice,bench_cycles_per_candidate,28.8776
ffm_slice,cell_area_um2,3822.32
ffm_slice,core_area_um2,19744.2
ffm_slice,die_area_um2,20393.9
ffm_slice,excepted_endpoints,0
ffm_slice,exceptions,1
ffm_slice,hold_slack_ns,0.005167
ffm_slice,period_ns,0.943
ffm_slice,power_mw,80.0861
ffm_slice,setup_slack_ns,0.043695
ffm_slice,synth_cells,22948
ffm_slice,timed_endpoints,18873
ffm_slice,wire_length_um,235890
ffm_slice_eco1,bench_cycles_per_candidate,28.8776
ffm_slice_eco1,cell_area_um2,3845.91
ffm_slice_eco1,core_area_um2,19744.2
ffm_slice_eco1,die_area_um2,20393.9
ffm_slice_eco1,eco_cells_added_or_moved,216
ffm_slice_eco1,excepted_endpoints,0
ffm_slice_eco1,exceptions,1
ffm_slice_eco1,hold_slack_ns,0.003289
ffm_slice_eco1,period_ns,0.943
ffm_slice_eco1,power_mw,80.1538
ffm_slice_eco1,setup_slack_ns,0.042314
ffm_slice_eco1,synth_cells,23168
ffm_slice_eco1,timed_endpoints,18958
ffm_slice_eco1,wire_length_um,238302
ffm_top,bench_cycles_per_beat,1
ffm_top,bench_workload_end_ns,49155.8
ffm_top,bench_workload_start_ns,73.554
ffm_top,cell_area_um2,2052.31
ffm_top,core_area_um2,111450
ffm_top,die_area_um2,111898
ffm_top,excepted_endpoints,5544
ffm_top,exceptions,11
ffm_top,hold_slack_ns,0.008716
ffm_top,max_delays_ns,10.943
ffm_top,period_ns,0.943
ffm_top,power_mw,367.828
ffm_top,setup_slack_ns,0.006256
ffm_top,synth_cells,8355
ffm_top,timed_endpoints,19050
ffm_top,wire_length_um,396953
ffm_top_eco2,bench_cycles_per_beat,1
ffm_top_eco2,bench_workload_end_ns,49155.8
ffm_top_eco2,bench_workload_start_ns,73.554
ffm_top_eco2,cell_area_um2,2053.62
ffm_top_eco2,core_area_um2,111450
ffm_top_eco2,die_area_um2,111898
ffm_top_eco2,eco_cells_added_or_moved,60
ffm_top_eco2,excepted_endpoints,5546
ffm_top_eco2,exceptions,11
ffm_top_eco2,hold_slack_ns,0.006156
ffm_top_eco2,max_delays_ns,10.943
ffm_top_eco2,period_ns,0.943
ffm_top_eco2,power_mw,368.103
ffm_top_eco2,setup_slack_ns,0.006204
ffm_top_eco2,synth_cells,8369
ffm_top_eco2,timed_endpoints,19063
ffm_top_eco2,wire_length_um,397473
