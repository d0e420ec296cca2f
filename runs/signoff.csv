name,figure,value
hsw_slice,bench_cycles,24997
hsw_slice,bench_steady_from_ns,6831
hsw_slice,bench_steady_to_ns,215535
hsw_slice,bench_words_per_kcycle,1000
hsw_slice,cell_area_um2,303919
hsw_slice,core_area_um2,889647
hsw_slice,die_area_um2,938517
hsw_slice,excepted_endpoints,10950
hsw_slice,exceptions,20
hsw_slice,hold_slack_ns,0.063273
hsw_slice,max_delays_ns,33.695
hsw_slice,period_ns,8.695
hsw_slice,power_mw,32.734
hsw_slice,setup_slack_ns,1.15475
hsw_slice,synth_cells,15020
hsw_slice,timed_endpoints,25132
hsw_slice,wire_length_um,720947
hsw_top,bench_cycles,24997
hsw_top,bench_steady_from_ns,6831
hsw_top,bench_steady_to_ns,215535
hsw_top,bench_words_per_kcycle,1000
hsw_top,cell_area_um2,197042
hsw_top,core_area_um2,4.50131e+06
hsw_top,die_area_um2,4.67224e+06
hsw_top,excepted_endpoints,6214
hsw_top,exceptions,40
hsw_top,hold_slack_ns,0.064508
hsw_top,max_delays_ns,33.695
hsw_top,period_ns,8.695
hsw_top,power_mw,141.22
hsw_top,setup_slack_ns,0.921964
hsw_top,synth_cells,7991
hsw_top,timed_endpoints,17355
hsw_top,wire_length_um,1.16081e+06
