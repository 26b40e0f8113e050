name,figure,value
ffx_slice,bench_beats_per_kcycle,1000
ffx_slice,cell_area_um2,7148.82
ffx_slice,core_area_um2,18708.5
ffx_slice,die_area_um2,19306.5
ffx_slice,excepted_endpoints,8
ffx_slice,exceptions,3
ffx_slice,hold_slack_ns,0.00245
ffx_slice,max_delays_ns,11
ffx_slice,period_ns,1
ffx_slice,power_mw,68.5488
ffx_slice,setup_slack_ns,0.068751
ffx_slice,synth_cells,39190
ffx_slice,timed_endpoints,41596
ffx_slice,wire_length_um,290178
