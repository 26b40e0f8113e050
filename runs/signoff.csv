name,figure,value
ffx_slice,bench_beats_per_kcycle,1000
ffx_slice,cell_area_um2,7400.43
ffx_slice,core_area_um2,18708.5
ffx_slice,die_area_um2,19306.5
ffx_slice,excepted_endpoints,8
ffx_slice,exceptions,3
ffx_slice,hold_slack_ns,0.006129
ffx_slice,max_delays_ns,11
ffx_slice,period_ns,1
ffx_slice,power_mw,69.2635
ffx_slice,setup_slack_ns,0.072832
ffx_slice,synth_cells,39569
ffx_slice,timed_endpoints,41904
ffx_slice,wire_length_um,299727
ffx_slice_1g1,bench_beats_per_kcycle,1000
ffx_slice_1g1,cell_area_um2,8182.25
ffx_slice_1g1,core_area_um2,18708.5
ffx_slice_1g1,die_area_um2,19306.5
ffx_slice_1g1,excepted_endpoints,8
ffx_slice_1g1,exceptions,3
ffx_slice_1g1,hold_slack_ns,0.006337
ffx_slice_1g1,max_delays_ns,10.909
ffx_slice_1g1,period_ns,0.909
ffx_slice_1g1,power_mw,77.545
ffx_slice_1g1,setup_slack_ns,0.063175
ffx_slice_1g1,synth_cells,39527
ffx_slice_1g1,timed_endpoints,44036
ffx_slice_1g1,wire_length_um,316405
ffx_slice_eco,bench_beats_per_kcycle,1000
ffx_slice_eco,cell_area_um2,8325.89
ffx_slice_eco,core_area_um2,18708.5
ffx_slice_eco,die_area_um2,19306.5
ffx_slice_eco,excepted_endpoints,8
ffx_slice_eco,exceptions,3
ffx_slice_eco,hold_slack_ns,0.007847
ffx_slice_eco,max_delays_ns,11
ffx_slice_eco,period_ns,1
ffx_slice_eco,power_mw,69.8255
ffx_slice_eco,setup_slack_ns,0.05793
ffx_slice_eco,synth_cells,41833
ffx_slice_eco,timed_endpoints,41904
ffx_slice_eco,wire_length_um,306431
ffx_top,bench_beats_per_kcycle,1000
ffx_top,cell_area_um2,7878.99
ffx_top,core_area_um2,113549
ffx_top,die_area_um2,115050
ffx_top,excepted_endpoints,828
ffx_top,exceptions,7
ffx_top,hold_slack_ns,0.006136
ffx_top,max_delays_ns,1
ffx_top,period_ns,1
ffx_top,power_mw,319.096
ffx_top,setup_slack_ns,0.116065
ffx_top,synth_cells,31720
ffx_top,timed_endpoints,51716
ffx_top,wire_length_um,427273
ffx_top_1g1,bench_beats_per_kcycle,1000
ffx_top_1g1,cell_area_um2,8062.17
ffx_top_1g1,core_area_um2,113549
ffx_top_1g1,die_area_um2,115050
ffx_top_1g1,excepted_endpoints,828
ffx_top_1g1,exceptions,7
ffx_top_1g1,hold_slack_ns,0.008248
ffx_top_1g1,max_delays_ns,0.909
ffx_top_1g1,period_ns,0.909
ffx_top_1g1,power_mw,356.996
ffx_top_1g1,setup_slack_ns,0.045237
ffx_top_1g1,synth_cells,30889
ffx_top_1g1,timed_endpoints,51844
ffx_top_1g1,wire_length_um,448917
ffx_top_eco,bench_beats_per_kcycle,1000
ffx_top_eco,cell_area_um2,8730.24
ffx_top_eco,core_area_um2,113549
ffx_top_eco,die_area_um2,115050
ffx_top_eco,excepted_endpoints,828
ffx_top_eco,exceptions,7
ffx_top_eco,hold_slack_ns,0.008351
ffx_top_eco,max_delays_ns,1
ffx_top_eco,period_ns,1
ffx_top_eco,power_mw,322.219
ffx_top_eco,setup_slack_ns,0.108528
ffx_top_eco,synth_cells,35099
ffx_top_eco,timed_endpoints,51716
ffx_top_eco,wire_length_um,442155
ffx_top_eco2,bench_beats_per_kcycle,1000
ffx_top_eco2,cell_area_um2,9007.03
ffx_top_eco2,core_area_um2,113549
ffx_top_eco2,die_area_um2,115050
ffx_top_eco2,excepted_endpoints,828
ffx_top_eco2,exceptions,7
ffx_top_eco2,hold_slack_ns,0.008058
ffx_top_eco2,max_delays_ns,1
ffx_top_eco2,period_ns,1
ffx_top_eco2,power_mw,322.864
ffx_top_eco2,setup_slack_ns,0.089924
ffx_top_eco2,synth_cells,31485
ffx_top_eco2,timed_endpoints,51876
ffx_top_eco2,wire_length_um,482038
