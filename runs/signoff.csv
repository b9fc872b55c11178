name,figure,value
apatite_hiz,bench_latency_cycles,6
apatite_hiz,bench_samples_per_cycle,256
apatite_hiz,cell_area_um2,12342.1
apatite_hiz,core_area_um2,52777.4
apatite_hiz,die_area_um2,54823.5
apatite_hiz,excepted_endpoints,70
apatite_hiz,exceptions,10
apatite_hiz,hold_slack_ns,0.003776
apatite_hiz,max_delays_ns,2.7921
apatite_hiz,period_ns,1.1428
apatite_hiz,power_mw,92.5299
apatite_hiz,setup_slack_ns,0.036549
apatite_hiz,synth_cells,71757
apatite_hiz,timed_endpoints,75838
apatite_hiz,wire_length_um,874975
