name,figure,value
ffx_slice,bench_beats_per_kcycle,1000
ffx_slice,cell_area_um2,7368
ffx_slice,core_area_um2,18708.5
ffx_slice,die_area_um2,19306.5
ffx_slice,excepted_endpoints,8
ffx_slice,exceptions,3
ffx_slice,hold_slack_ns,0.006281
ffx_slice,max_delays_ns,11
ffx_slice,period_ns,1
ffx_slice,power_mw,68.5131
ffx_slice,setup_slack_ns,0.073207
ffx_slice,synth_cells,39720
ffx_slice,timed_endpoints,42040
ffx_slice,wire_length_um,292835
ffx_slice_1g1,bench_beats_per_kcycle,1000
ffx_slice_1g1,cell_area_um2,8264.47
ffx_slice_1g1,core_area_um2,18708.5
ffx_slice_1g1,die_area_um2,19306.5
ffx_slice_1g1,excepted_endpoints,8
ffx_slice_1g1,exceptions,3
ffx_slice_1g1,hold_slack_ns,0.007254
ffx_slice_1g1,max_delays_ns,10.909
ffx_slice_1g1,period_ns,0.909
ffx_slice_1g1,power_mw,78.065
ffx_slice_1g1,setup_slack_ns,0.041973
ffx_slice_1g1,synth_cells,39902
ffx_slice_1g1,timed_endpoints,44172
ffx_slice_1g1,wire_length_um,309691
ffx_slice_eco,bench_beats_per_kcycle,1000
ffx_slice_eco,cell_area_um2,8308.31
ffx_slice_eco,core_area_um2,18708.5
ffx_slice_eco,die_area_um2,19306.5
ffx_slice_eco,excepted_endpoints,8
ffx_slice_eco,exceptions,3
ffx_slice_eco,hold_slack_ns,0.007722
ffx_slice_eco,max_delays_ns,11
ffx_slice_eco,period_ns,1
ffx_slice_eco,power_mw,69.0426
ffx_slice_eco,setup_slack_ns,0.057493
ffx_slice_eco,synth_cells,41947
ffx_slice_eco,timed_endpoints,42040
ffx_slice_eco,wire_length_um,299352
ffx_top,bench_beats_per_kcycle,1000
ffx_top,cell_area_um2,7824.71
ffx_top,core_area_um2,113549
ffx_top,die_area_um2,115050
ffx_top,excepted_endpoints,828
ffx_top,exceptions,7
ffx_top,hold_slack_ns,0.004817
ffx_top,max_delays_ns,1
ffx_top,period_ns,1
ffx_top,power_mw,315.977
ffx_top,setup_slack_ns,0.108097
ffx_top,synth_cells,31723
ffx_top,timed_endpoints,51716
ffx_top,wire_length_um,433218
ffx_top_1g1,bench_beats_per_kcycle,1000
ffx_top_1g1,cell_area_um2,8022.47
ffx_top_1g1,core_area_um2,113549
ffx_top_1g1,die_area_um2,115050
ffx_top_1g1,excepted_endpoints,828
ffx_top_1g1,exceptions,7
ffx_top_1g1,hold_slack_ns,0.010281
ffx_top_1g1,max_delays_ns,0.909
ffx_top_1g1,period_ns,0.909
ffx_top_1g1,power_mw,359.392
ffx_top_1g1,setup_slack_ns,0.049466
ffx_top_1g1,synth_cells,30653
ffx_top_1g1,timed_endpoints,51844
ffx_top_1g1,wire_length_um,440807
ffx_top_eco,bench_beats_per_kcycle,1000
ffx_top_eco,cell_area_um2,8698.66
ffx_top_eco,core_area_um2,113549
ffx_top_eco,die_area_um2,115050
ffx_top_eco,excepted_endpoints,828
ffx_top_eco,exceptions,7
ffx_top_eco,hold_slack_ns,0.007616
ffx_top_eco,max_delays_ns,1
ffx_top_eco,period_ns,1
ffx_top_eco,power_mw,319.024
ffx_top_eco,setup_slack_ns,0.097504
ffx_top_eco,synth_cells,35172
ffx_top_eco,timed_endpoints,51716
ffx_top_eco,wire_length_um,447544
ffx_top_eco2,bench_beats_per_kcycle,1000
ffx_top_eco2,cell_area_um2,8974.94
ffx_top_eco2,core_area_um2,113549
ffx_top_eco2,die_area_um2,115050
ffx_top_eco2,excepted_endpoints,828
ffx_top_eco2,exceptions,7
ffx_top_eco2,hold_slack_ns,0.007616
ffx_top_eco2,max_delays_ns,1
ffx_top_eco2,period_ns,1
ffx_top_eco2,power_mw,319.682
ffx_top_eco2,setup_slack_ns,0.071252
ffx_top_eco2,synth_cells,31574
ffx_top_eco2,timed_endpoints,51876
ffx_top_eco2,wire_length_um,498135
