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
nbms_top,bench_detector_in_cycles,4096
nbms_top,bench_detector_out_cycles,4096
nbms_top,bench_edge_read_cycles,3072
nbms_top,bench_edge_write_cycles,3072
nbms_top,bench_merge_visible_cycles,6
nbms_top,bench_read_latency_cycles,9
nbms_top,cell_area_um2,1353.1
nbms_top,core_area_um2,58937.7
nbms_top,die_area_um2,58991.8
nbms_top,excepted_endpoints,3070
nbms_top,exceptions,14
nbms_top,hold_slack_ns,0.002347
nbms_top,max_delays_ns,10.9804
nbms_top,period_ns,0.98039
nbms_top,power_mw,9.27259
nbms_top,setup_slack_ns,0.083086
nbms_top,synth_cells,3781
nbms_top,timed_endpoints,10134
nbms_top,wire_length_um,151605
nbms_xbar,bench_detector_in_cycles,4096
nbms_xbar,bench_detector_out_cycles,4096
nbms_xbar,bench_edge_read_cycles,3072
nbms_xbar,bench_edge_write_cycles,3072
nbms_xbar,bench_merge_visible_cycles,6
nbms_xbar,bench_read_latency_cycles,9
nbms_xbar,cell_area_um2,3378.08
nbms_xbar,core_area_um2,6370.18
nbms_xbar,die_area_um2,6544.9
nbms_xbar,excepted_endpoints,0
nbms_xbar,exceptions,2
nbms_xbar,hold_slack_ns,0.006107
nbms_xbar,period_ns,0.98039
nbms_xbar,power_mw,6.14282
nbms_xbar,setup_slack_ns,0.066991
nbms_xbar,synth_cells,16063
nbms_xbar,timed_endpoints,22487
nbms_xbar,wire_length_um,129506
