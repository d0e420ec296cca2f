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
