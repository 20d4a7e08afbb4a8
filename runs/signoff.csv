name,figure,value
ffm_slice,bench_cycles_per_candidate,28.8776
ffm_slice,cell_area_um2,3996.83
ffm_slice,core_area_um2,19744.2
ffm_slice,die_area_um2,20393.9
ffm_slice,excepted_endpoints,0
ffm_slice,exceptions,1
ffm_slice,hold_slack_ns,0.006776
ffm_slice,period_ns,0.943
ffm_slice,power_mw,80.2163
ffm_slice,setup_slack_ns,0.034618
ffm_slice,synth_cells,22948
ffm_slice,timed_endpoints,18873
ffm_slice,wire_length_um,237523
