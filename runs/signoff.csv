name,figure,value
nbms_slice,bench_detector_in_cycles,4096
nbms_slice,bench_detector_out_cycles,4096
nbms_slice,bench_edge_read_cycles,3072
nbms_slice,bench_edge_write_cycles,3072
nbms_slice,bench_merge_visible_cycles,6
nbms_slice,bench_read_latency_cycles,9
nbms_slice,cell_area_um2,1396.04
nbms_slice,core_area_um2,8267.68
nbms_slice,die_area_um2,8465.26
nbms_slice,excepted_endpoints,0
nbms_slice,exceptions,2
nbms_slice,hold_slack_ns,0.009448
nbms_slice,period_ns,0.98039
nbms_slice,power_mw,21.3291
nbms_slice,setup_slack_ns,0.069906
nbms_slice,synth_cells,7033
nbms_slice,timed_endpoints,11283
nbms_slice,wire_length_um,81417.1
nbms_slice_eco,bench_detector_in_cycles,4096
nbms_slice_eco,bench_detector_out_cycles,4096
nbms_slice_eco,bench_edge_read_cycles,3072
nbms_slice_eco,bench_edge_write_cycles,3072
nbms_slice_eco,bench_merge_visible_cycles,6
nbms_slice_eco,bench_read_latency_cycles,9
nbms_slice_eco,cell_area_um2,1396.04
nbms_slice_eco,core_area_um2,8267.68
nbms_slice_eco,die_area_um2,8465.26
nbms_slice_eco,excepted_endpoints,0
nbms_slice_eco,exceptions,2
nbms_slice_eco,hold_slack_ns,0.009448
nbms_slice_eco,period_ns,0.9434
nbms_slice_eco,power_mw,22.1076
nbms_slice_eco,setup_slack_ns,0.032916
nbms_slice_eco,synth_cells,7033
nbms_slice_eco,timed_endpoints,11283
nbms_slice_eco,wire_length_um,81417.1
nbms_slice_eco110,bench_detector_in_cycles,4096
nbms_slice_eco110,bench_detector_out_cycles,4096
nbms_slice_eco110,bench_edge_read_cycles,3072
nbms_slice_eco110,bench_edge_write_cycles,3072
nbms_slice_eco110,bench_merge_visible_cycles,6
nbms_slice_eco110,bench_read_latency_cycles,9
nbms_slice_eco110,cell_area_um2,1398.29
nbms_slice_eco110,core_area_um2,8267.68
nbms_slice_eco110,die_area_um2,8465.26
nbms_slice_eco110,excepted_endpoints,0
nbms_slice_eco110,exceptions,2
nbms_slice_eco110,hold_slack_ns,0.007304
nbms_slice_eco110,period_ns,0.90909
nbms_slice_eco110,power_mw,22.9339
nbms_slice_eco110,setup_slack_ns,0.007523
nbms_slice_eco110,synth_cells,7033
nbms_slice_eco110,timed_endpoints,11283
nbms_slice_eco110,wire_length_um,81667.8
nbms_slice_grade110,bench_detector_in_cycles,4096
nbms_slice_grade110,bench_detector_out_cycles,4096
nbms_slice_grade110,bench_edge_read_cycles,3072
nbms_slice_grade110,bench_edge_write_cycles,3072
nbms_slice_grade110,bench_merge_visible_cycles,6
nbms_slice_grade110,bench_read_latency_cycles,9
nbms_slice_grade110,cell_area_um2,1344.23
nbms_slice_grade110,core_area_um2,8267.68
nbms_slice_grade110,die_area_um2,8465.26
nbms_slice_grade110,excepted_endpoints,0
nbms_slice_grade110,exceptions,2
nbms_slice_grade110,hold_slack_ns,0.010101
nbms_slice_grade110,period_ns,0.90909
nbms_slice_grade110,power_mw,22.3195
nbms_slice_grade110,setup_slack_ns,0.049998
nbms_slice_grade110,synth_cells,7033
nbms_slice_grade110,timed_endpoints,11283
nbms_slice_grade110,wire_length_um,82074.9
nbms_slice_recovered,bench_detector_in_cycles,4096
nbms_slice_recovered,bench_detector_out_cycles,4096
nbms_slice_recovered,bench_edge_read_cycles,3072
nbms_slice_recovered,bench_edge_write_cycles,3072
nbms_slice_recovered,bench_merge_visible_cycles,6
nbms_slice_recovered,bench_read_latency_cycles,9
nbms_slice_recovered,cell_area_um2,1337.47
nbms_slice_recovered,core_area_um2,8267.68
nbms_slice_recovered,die_area_um2,8465.26
nbms_slice_recovered,excepted_endpoints,0
nbms_slice_recovered,exceptions,2
nbms_slice_recovered,hold_slack_ns,0.009899
nbms_slice_recovered,period_ns,0.98039
nbms_slice_recovered,power_mw,21.3426
nbms_slice_recovered,setup_slack_ns,0.07085
nbms_slice_recovered,synth_cells,7033
nbms_slice_recovered,timed_endpoints,11283
nbms_slice_recovered,wire_length_um,81943.6
nbms_top,bench_detector_in_cycles,4096
nbms_top,bench_detector_out_cycles,4096
nbms_top,bench_edge_read_cycles,3072
nbms_top,bench_edge_write_cycles,3072
nbms_top,bench_merge_visible_cycles,6
nbms_top,bench_read_latency_cycles,9
nbms_top,cell_area_um2,1352.44
nbms_top,core_area_um2,59445.8
nbms_top,die_area_um2,59500.4
nbms_top,excepted_endpoints,3116
nbms_top,exceptions,14
nbms_top,hold_slack_ns,0.006996
nbms_top,max_delays_ns,10.9804
nbms_top,period_ns,0.98039
nbms_top,power_mw,94.4256
nbms_top,setup_slack_ns,0.06308
nbms_top,synth_cells,3845
nbms_top,timed_endpoints,10203
nbms_top,wire_length_um,157349
nbms_top_eco,bench_detector_in_cycles,4096
nbms_top_eco,bench_detector_out_cycles,4096
nbms_top_eco,bench_edge_read_cycles,3072
nbms_top_eco,bench_edge_write_cycles,3072
nbms_top_eco,bench_merge_visible_cycles,6
nbms_top_eco,bench_read_latency_cycles,9
nbms_top_eco,cell_area_um2,1352.44
nbms_top_eco,core_area_um2,59445.8
nbms_top_eco,die_area_um2,59500.4
nbms_top_eco,excepted_endpoints,3116
nbms_top_eco,exceptions,14
nbms_top_eco,hold_slack_ns,0.006996
nbms_top_eco,max_delays_ns,10.9434
nbms_top_eco,period_ns,0.9434
nbms_top_eco,power_mw,97.8867
nbms_top_eco,setup_slack_ns,0.04109
nbms_top_eco,synth_cells,3845
nbms_top_eco,timed_endpoints,10203
nbms_top_eco,wire_length_um,157349
nbms_top_eco110,bench_detector_in_cycles,4096
nbms_top_eco110,bench_detector_out_cycles,4096
nbms_top_eco110,bench_edge_read_cycles,3072
nbms_top_eco110,bench_edge_write_cycles,3072
nbms_top_eco110,bench_merge_visible_cycles,6
nbms_top_eco110,bench_read_latency_cycles,9
nbms_top_eco110,cell_area_um2,1352.44
nbms_top_eco110,core_area_um2,59445.8
nbms_top_eco110,die_area_um2,59500.4
nbms_top_eco110,excepted_endpoints,3116
nbms_top_eco110,exceptions,14
nbms_top_eco110,hold_slack_ns,0.006996
nbms_top_eco110,max_delays_ns,10.9091
nbms_top_eco110,period_ns,0.90909
nbms_top_eco110,power_mw,101.551
nbms_top_eco110,setup_slack_ns,0.028002
nbms_top_eco110,synth_cells,3845
nbms_top_eco110,timed_endpoints,10203
nbms_top_eco110,wire_length_um,157349
nbms_top_grade110,bench_detector_in_cycles,4096
nbms_top_grade110,bench_detector_out_cycles,4096
nbms_top_grade110,bench_edge_read_cycles,3072
nbms_top_grade110,bench_edge_write_cycles,3072
nbms_top_grade110,bench_merge_visible_cycles,6
nbms_top_grade110,bench_read_latency_cycles,9
nbms_top_grade110,cell_area_um2,1297.61
nbms_top_grade110,core_area_um2,59445.8
nbms_top_grade110,die_area_um2,59500.4
nbms_top_grade110,excepted_endpoints,3116
nbms_top_grade110,exceptions,14
nbms_top_grade110,hold_slack_ns,0.012812
nbms_top_grade110,max_delays_ns,10.9091
nbms_top_grade110,period_ns,0.90909
nbms_top_grade110,power_mw,99.6366
nbms_top_grade110,setup_slack_ns,0.058499
nbms_top_grade110,synth_cells,3845
nbms_top_grade110,timed_endpoints,10203
nbms_top_grade110,wire_length_um,157421
nbms_top_recovered,bench_detector_in_cycles,4096
nbms_top_recovered,bench_detector_out_cycles,4096
nbms_top_recovered,bench_edge_read_cycles,3072
nbms_top_recovered,bench_edge_write_cycles,3072
nbms_top_recovered,bench_merge_visible_cycles,6
nbms_top_recovered,bench_read_latency_cycles,9
nbms_top_recovered,cell_area_um2,1308.85
nbms_top_recovered,core_area_um2,59445.8
nbms_top_recovered,die_area_um2,59500.4
nbms_top_recovered,excepted_endpoints,3116
nbms_top_recovered,exceptions,14
nbms_top_recovered,hold_slack_ns,0.005418
nbms_top_recovered,max_delays_ns,10.9804
nbms_top_recovered,period_ns,0.98039
nbms_top_recovered,power_mw,94.4515
nbms_top_recovered,setup_slack_ns,0.078174
nbms_top_recovered,synth_cells,3845
nbms_top_recovered,timed_endpoints,10203
nbms_top_recovered,wire_length_um,160302
nbms_xbar,bench_detector_in_cycles,4096
nbms_xbar,bench_detector_out_cycles,4096
nbms_xbar,bench_edge_read_cycles,3072
nbms_xbar,bench_edge_write_cycles,3072
nbms_xbar,bench_merge_visible_cycles,6
nbms_xbar,bench_read_latency_cycles,9
nbms_xbar,cell_area_um2,3458.07
nbms_xbar,core_area_um2,6679.97
nbms_xbar,die_area_um2,6858.43
nbms_xbar,excepted_endpoints,0
nbms_xbar,exceptions,2
nbms_xbar,hold_slack_ns,0.005697
nbms_xbar,period_ns,0.98039
nbms_xbar,power_mw,6.09173
nbms_xbar,setup_slack_ns,0.056993
nbms_xbar,synth_cells,16063
nbms_xbar,timed_endpoints,22487
nbms_xbar,wire_length_um,131178
nbms_xbar_eco,bench_detector_in_cycles,4096
nbms_xbar_eco,bench_detector_out_cycles,4096
nbms_xbar_eco,bench_edge_read_cycles,3072
nbms_xbar_eco,bench_edge_write_cycles,3072
nbms_xbar_eco,bench_merge_visible_cycles,6
nbms_xbar_eco,bench_read_latency_cycles,9
nbms_xbar_eco,cell_area_um2,3458.07
nbms_xbar_eco,core_area_um2,6679.97
nbms_xbar_eco,die_area_um2,6858.43
nbms_xbar_eco,excepted_endpoints,0
nbms_xbar_eco,exceptions,2
nbms_xbar_eco,hold_slack_ns,0.005697
nbms_xbar_eco,period_ns,0.9434
nbms_xbar_eco,power_mw,6.32605
nbms_xbar_eco,setup_slack_ns,0.020003
nbms_xbar_eco,synth_cells,16063
nbms_xbar_eco,timed_endpoints,22487
nbms_xbar_eco,wire_length_um,131178
nbms_xbar_eco110,bench_detector_in_cycles,4096
nbms_xbar_eco110,bench_detector_out_cycles,4096
nbms_xbar_eco110,bench_edge_read_cycles,3072
nbms_xbar_eco110,bench_edge_write_cycles,3072
nbms_xbar_eco110,bench_merge_visible_cycles,6
nbms_xbar_eco110,bench_read_latency_cycles,9
nbms_xbar_eco110,cell_area_um2,3458.62
nbms_xbar_eco110,core_area_um2,6679.97
nbms_xbar_eco110,die_area_um2,6858.43
nbms_xbar_eco110,excepted_endpoints,0
nbms_xbar_eco110,exceptions,2
nbms_xbar_eco110,hold_slack_ns,0.005459
nbms_xbar_eco110,period_ns,0.90909
nbms_xbar_eco110,power_mw,6.57163
nbms_xbar_eco110,setup_slack_ns,-0.00251
nbms_xbar_eco110,synth_cells,16063
nbms_xbar_eco110,timed_endpoints,22487
nbms_xbar_eco110,wire_length_um,131195
nbms_xbar_grade110,bench_detector_in_cycles,4096
nbms_xbar_grade110,bench_detector_out_cycles,4096
nbms_xbar_grade110,bench_edge_read_cycles,3072
nbms_xbar_grade110,bench_edge_write_cycles,3072
nbms_xbar_grade110,bench_merge_visible_cycles,6
nbms_xbar_grade110,bench_read_latency_cycles,9
nbms_xbar_grade110,cell_area_um2,3362.43
nbms_xbar_grade110,core_area_um2,6679.97
nbms_xbar_grade110,die_area_um2,6858.43
nbms_xbar_grade110,excepted_endpoints,0
nbms_xbar_grade110,exceptions,2
nbms_xbar_grade110,hold_slack_ns,0.008134
nbms_xbar_grade110,period_ns,0.90909
nbms_xbar_grade110,power_mw,7.12649
nbms_xbar_grade110,setup_slack_ns,0.055035
nbms_xbar_grade110,synth_cells,16063
nbms_xbar_grade110,timed_endpoints,22721
nbms_xbar_grade110,wire_length_um,141119
nbms_xbar_recovered,bench_detector_in_cycles,4096
nbms_xbar_recovered,bench_detector_out_cycles,4096
nbms_xbar_recovered,bench_edge_read_cycles,3072
nbms_xbar_recovered,bench_edge_write_cycles,3072
nbms_xbar_recovered,bench_merge_visible_cycles,6
nbms_xbar_recovered,bench_read_latency_cycles,9
nbms_xbar_recovered,cell_area_um2,3289.77
nbms_xbar_recovered,core_area_um2,6679.97
nbms_xbar_recovered,die_area_um2,6858.43
nbms_xbar_recovered,excepted_endpoints,0
nbms_xbar_recovered,exceptions,2
nbms_xbar_recovered,hold_slack_ns,0.006076
nbms_xbar_recovered,period_ns,0.98039
nbms_xbar_recovered,power_mw,6.06575
nbms_xbar_recovered,setup_slack_ns,0.06402
nbms_xbar_recovered,synth_cells,16063
nbms_xbar_recovered,timed_endpoints,22487
nbms_xbar_recovered,wire_length_um,138778
