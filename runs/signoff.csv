name,figure,value
tiller_rlr,bench_samples_per_kcycle,116.91
tiller_rlr,cell_area_um2,563877
tiller_rlr,core_area_um2,3.07624e+06
tiller_rlr,die_area_um2,5.88548e+06
tiller_rlr,excepted_endpoints,455
tiller_rlr,exceptions,20
tiller_rlr,hold_slack_ns,0.045784
tiller_rlr,max_delays_ns,17.142
tiller_rlr,multicycles,3
tiller_rlr,period_ns,7.142
tiller_rlr,power_mw,11.8033
tiller_rlr,setup_slack_ns,0.387742
tiller_rlr,synth_cells,23877
tiller_rlr,timed_endpoints,27047
tiller_rlr,wire_length_um,2.38588e+06
tiller_rlr_eco,bench_samples_per_kcycle,116.91
tiller_rlr_eco,cell_area_um2,578692
tiller_rlr_eco,core_area_um2,3.07624e+06
tiller_rlr_eco,die_area_um2,5.88548e+06
tiller_rlr_eco,excepted_endpoints,455
tiller_rlr_eco,exceptions,20
tiller_rlr_eco,hold_slack_ns,0.041758
tiller_rlr_eco,max_delays_ns,17.142
tiller_rlr_eco,multicycles,3
tiller_rlr_eco,period_ns,7.142
tiller_rlr_eco,power_mw,11.8532
tiller_rlr_eco,setup_slack_ns,0.319206
tiller_rlr_eco,synth_cells,24279
tiller_rlr_eco,timed_endpoints,28034
tiller_rlr_eco,wire_length_um,2.46988e+06
track_pair,bench_samples_per_kcycle,116.91
track_pair,cell_area_um2,285193
track_pair,core_area_um2,557959
track_pair,die_area_um2,576582
track_pair,excepted_endpoints,0
track_pair,exceptions,1
track_pair,hold_slack_ns,0.073435
track_pair,period_ns,7.142
track_pair,power_mw,1.38267
track_pair,setup_slack_ns,0.511584
track_pair,synth_cells,12067
track_pair,timed_endpoints,18801
track_pair,wire_length_um,662387
