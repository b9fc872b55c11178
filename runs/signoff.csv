name,figure,value
apatite_hiz,bench_latency_cycles,6
apatite_hiz,bench_samples_per_cycle,256
apatite_hiz,cell_area_um2,11160.9
apatite_hiz,core_area_um2,51259.1
apatite_hiz,die_area_um2,53275.8
apatite_hiz,excepted_endpoints,70
apatite_hiz,exceptions,10
apatite_hiz,hold_slack_ns,0.012997
apatite_hiz,max_delays_ns,2.7921
apatite_hiz,period_ns,1.1428
apatite_hiz,power_mw,87.8038
apatite_hiz,setup_slack_ns,0.038428
apatite_hiz,synth_cells,63802
apatite_hiz,timed_endpoints,70962
apatite_hiz,wire_length_um,875287
apatite_hiz_1ghz,bench_latency_cycles,6
apatite_hiz_1ghz,bench_samples_per_cycle,256
apatite_hiz_1ghz,cell_area_um2,11476
apatite_hiz_1ghz,core_area_um2,51259.1
apatite_hiz_1ghz,die_area_um2,53275.8
apatite_hiz_1ghz,excepted_endpoints,70
apatite_hiz_1ghz,exceptions,10
apatite_hiz_1ghz,hold_slack_ns,0.008174
apatite_hiz_1ghz,max_delays_ns,2.6023
apatite_hiz_1ghz,period_ns,1
apatite_hiz_1ghz,power_mw,95.0804
apatite_hiz_1ghz,setup_slack_ns,0.022687
apatite_hiz_1ghz,synth_cells,63484
apatite_hiz_1ghz,timed_endpoints,70962
apatite_hiz_1ghz,wire_length_um,876229
apatite_hiz_1ghz_eco,bench_latency_cycles,6
apatite_hiz_1ghz_eco,bench_samples_per_cycle,256
apatite_hiz_1ghz_eco,cell_area_um2,11476
apatite_hiz_1ghz_eco,core_area_um2,51259.1
apatite_hiz_1ghz_eco,die_area_um2,53275.8
apatite_hiz_1ghz_eco,excepted_endpoints,70
apatite_hiz_1ghz_eco,exceptions,10
apatite_hiz_1ghz_eco,hold_slack_ns,0.008168
apatite_hiz_1ghz_eco,max_delays_ns,2.6023
apatite_hiz_1ghz_eco,period_ns,1
apatite_hiz_1ghz_eco,power_mw,95.0807
apatite_hiz_1ghz_eco,setup_slack_ns,0.022757
apatite_hiz_1ghz_eco,synth_cells,63412
apatite_hiz_1ghz_eco,timed_endpoints,70962
apatite_hiz_1ghz_eco,wire_length_um,876595
apatite_hiz_2lane,bench_latency_cycles,7
apatite_hiz_2lane,bench_samples_per_cycle,128
apatite_hiz_2lane,cell_area_um2,7180.78
apatite_hiz_2lane,core_area_um2,44602.6
apatite_hiz_2lane,die_area_um2,46485.1
apatite_hiz_2lane,excepted_endpoints,70
apatite_hiz_2lane,exceptions,10
apatite_hiz_2lane,hold_slack_ns,0.003182
apatite_hiz_2lane,max_delays_ns,2.7921
apatite_hiz_2lane,period_ns,1.1428
apatite_hiz_2lane,power_mw,81.2995
apatite_hiz_2lane,setup_slack_ns,0.068094
apatite_hiz_2lane,synth_cells,36642
apatite_hiz_2lane,timed_endpoints,47554
apatite_hiz_2lane,wire_length_um,712170
apatite_hiz_eco,bench_latency_cycles,6
apatite_hiz_eco,bench_samples_per_cycle,256
apatite_hiz_eco,cell_area_um2,11269.4
apatite_hiz_eco,core_area_um2,51259.1
apatite_hiz_eco,die_area_um2,53275.8
apatite_hiz_eco,excepted_endpoints,70
apatite_hiz_eco,exceptions,10
apatite_hiz_eco,hold_slack_ns,0.013016
apatite_hiz_eco,max_delays_ns,2.7921
apatite_hiz_eco,period_ns,1.1428
apatite_hiz_eco,power_mw,88.1931
apatite_hiz_eco,setup_slack_ns,0.030716
apatite_hiz_eco,synth_cells,63802
apatite_hiz_eco,timed_endpoints,70962
apatite_hiz_eco,wire_length_um,876613
