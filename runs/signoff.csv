name,figure,value
cba_lane,bench_cycles,42805
cba_lane,bench_out_words_per_kcycle,1000
cba_lane,cell_area_um2,654240
cba_lane,core_area_um2,1.59381e+06
cba_lane,die_area_um2,1.63006e+06
cba_lane,excepted_endpoints,9800
cba_lane,exceptions,16
cba_lane,hold_slack_ns,0.048873
cba_lane,max_delays_ns,10
cba_lane,period_ns,10
cba_lane,power_mw,33.667
cba_lane,setup_slack_ns,-0.136358
cba_lane,synth_cells,25724
cba_lane,timed_endpoints,33093
cba_lane,wire_length_um,1.45979e+06
