name,figure,value
nbms_slice,bench_detector_in_cycles,4096
nbms_slice,bench_detector_out_cycles,4096
nbms_slice,bench_edge_read_cycles,3072
nbms_slice,bench_edge_write_cycles,3072
nbms_slice,bench_merge_visible_cycles,6
nbms_slice,bench_read_latency_cycles,9
nbms_slice,cell_area_um2,1379.98
nbms_slice,core_area_um2,8190.23
nbms_slice,die_area_um2,8386.88
nbms_slice,excepted_endpoints,0
nbms_slice,exceptions,2
nbms_slice,hold_slack_ns,0.009461
nbms_slice,period_ns,0.98039
nbms_slice,power_mw,21.2867
nbms_slice,setup_slack_ns,0.070801
nbms_slice,synth_cells,7033
nbms_slice,timed_endpoints,11283
nbms_slice,wire_length_um,81140.8
