name,figure,value
cba_lane,bench_cycles,42805
cba_lane,bench_out_words_per_kcycle,1000
cba_lane,cell_area_um2,650716
cba_lane,core_area_um2,1.59979e+06
cba_lane,die_area_um2,1.63612e+06
cba_lane,excepted_endpoints,9800
cba_lane,exceptions,16
cba_lane,hold_slack_ns,0.033654
cba_lane,max_delays_ns,10
cba_lane,period_ns,10
cba_lane,power_mw,32.248
cba_lane,setup_slack_ns,0.131147
cba_lane,synth_cells,25963
cba_lane,timed_endpoints,33098
cba_lane,wire_length_um,1.44221e+06
cba_top,bench_cycles,42805
cba_top,bench_out_words_per_kcycle,1000
cba_top,cell_area_um2,753894
cba_top,core_area_um2,1.2426e+07
cba_top,die_area_um2,1.25303e+07
cba_top,excepted_endpoints,3032
cba_top,exceptions,16
cba_top,hold_slack_ns,0.050054
cba_top,max_delays_ns,10
cba_top,period_ns,10
cba_top,power_mw,167.224
cba_top,setup_slack_ns,0.221094
cba_top,synth_cells,26058
cba_top,timed_endpoints,27351
cba_top,wire_length_um,4.61567e+06
