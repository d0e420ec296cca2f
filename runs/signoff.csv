name,figure,value
hsw_slice,bench_cycles,26138
hsw_slice,bench_steady_from_ns,14611
hsw_slice,bench_steady_to_ns,199219
hsw_slice,bench_words_per_kcycle,1000
hsw_slice,cell_area_um2,302580
hsw_slice,core_area_um2,889647
hsw_slice,die_area_um2,938517
hsw_slice,excepted_endpoints,11150
hsw_slice,exceptions,20
hsw_slice,hold_slack_ns,0.077989
hsw_slice,max_delays_ns,32.692
hsw_slice,period_ns,7.692
hsw_slice,power_mw,25.4211
hsw_slice,setup_slack_ns,0.25749
hsw_slice,synth_cells,14419
hsw_slice,timed_endpoints,25146
hsw_slice,wire_length_um,731416
hsw_slice_eco,bench_cycles,26138
hsw_slice_eco,bench_steady_from_ns,14611
hsw_slice_eco,bench_steady_to_ns,199219
hsw_slice_eco,bench_words_per_kcycle,1000
hsw_slice_eco,cell_area_um2,300185
hsw_slice_eco,core_area_um2,889647
hsw_slice_eco,die_area_um2,938517
hsw_slice_eco,excepted_endpoints,11068
hsw_slice_eco,exceptions,20
hsw_slice_eco,hold_slack_ns,0.071974
hsw_slice_eco,max_delays_ns,32.692
hsw_slice_eco,period_ns,7.692
hsw_slice_eco,power_mw,25.359
hsw_slice_eco,setup_slack_ns,0.314066
hsw_slice_eco,synth_cells,14188
hsw_slice_eco,timed_endpoints,24968
hsw_slice_eco,wire_length_um,750653
hsw_top,bench_cycles,26138
hsw_top,bench_steady_from_ns,14611
hsw_top,bench_steady_to_ns,199219
hsw_top,bench_words_per_kcycle,1000
hsw_top,cell_area_um2,178513
hsw_top,core_area_um2,4.50131e+06
hsw_top,die_area_um2,4.67224e+06
hsw_top,excepted_endpoints,3810
hsw_top,exceptions,40
hsw_top,hold_slack_ns,0.015433
hsw_top,max_delays_ns,32.692
hsw_top,period_ns,7.692
hsw_top,power_mw,105.458
hsw_top,setup_slack_ns,1.07341
hsw_top,synth_cells,6083
hsw_top,timed_endpoints,15559
hsw_top,wire_length_um,1.0552e+06
hsw_top_eco,bench_cycles,26138
hsw_top_eco,bench_steady_from_ns,14611
hsw_top_eco,bench_steady_to_ns,199219
hsw_top_eco,bench_words_per_kcycle,1000
hsw_top_eco,cell_area_um2,176628
hsw_top_eco,core_area_um2,4.50131e+06
hsw_top_eco,die_area_um2,4.67224e+06
hsw_top_eco,excepted_endpoints,6210
hsw_top_eco,exceptions,40
hsw_top_eco,hold_slack_ns,0.040412
hsw_top_eco,max_delays_ns,32.692
hsw_top_eco,period_ns,7.692
hsw_top_eco,power_mw,105.159
hsw_top_eco,setup_slack_ns,1.2483
hsw_top_eco,synth_cells,6030
hsw_top_eco,timed_endpoints,17416
hsw_top_eco,wire_length_um,1.05285e+06
