name,figure,value
qfm_bank,bench_input_rate_pct,100
qfm_bank,bench_owner_latency_cycles,5
qfm_bank,cell_area_um2,3780.86
qfm_bank,core_area_um2,9783.41
qfm_bank,die_area_um2,9998.44
qfm_bank,excepted_endpoints,0
qfm_bank,exceptions,2
qfm_bank,hold_slack_ns,0.007185
qfm_bank,period_ns,1.25
qfm_bank,power_mw,34.2912
qfm_bank,setup_slack_ns,0.023719
qfm_bank,synth_cells,21932
qfm_bank,timed_endpoints,23008
qfm_bank,wire_length_um,162835
qfm_merge,bench_input_rate_pct,100
qfm_merge,bench_owner_latency_cycles,5
qfm_merge,cell_area_um2,6147.42
qfm_merge,core_area_um2,10850
qfm_merge,die_area_um2,11076.1
qfm_merge,excepted_endpoints,0
qfm_merge,exceptions,2
qfm_merge,hold_slack_ns,0.003902
qfm_merge,period_ns,1.25
qfm_merge,power_mw,13.6192
qfm_merge,setup_slack_ns,0.02188
qfm_merge,synth_cells,24049
qfm_merge,timed_endpoints,44370
qfm_merge,wire_length_um,264010
qfm_merge_eco,bench_input_rate_pct,100
qfm_merge_eco,bench_owner_latency_cycles,5
qfm_merge_eco,cell_area_um2,6147.67
qfm_merge_eco,core_area_um2,10850
qfm_merge_eco,die_area_um2,11076.1
qfm_merge_eco,eco_instance_share,0.00665668
qfm_merge_eco,excepted_endpoints,0
qfm_merge_eco,exceptions,2
qfm_merge_eco,hold_slack_ns,0.005433
qfm_merge_eco,period_ns,1.25
qfm_merge_eco,power_mw,13.6226
qfm_merge_eco,setup_slack_ns,0.012882
qfm_merge_eco,synth_cells,23815
qfm_merge_eco,timed_endpoints,44370
qfm_merge_eco,wire_length_um,264022
qfm_top,bench_input_rate_pct,100
qfm_top,bench_owner_latency_cycles,5
qfm_top,cell_area_um2,1353.55
qfm_top,core_area_um2,69584.5
qfm_top,die_area_um2,70299.2
qfm_top,die_aspect,4
qfm_top,excepted_endpoints,356
qfm_top,exceptions,12
qfm_top,hold_slack_ns,0.007127
qfm_top,max_delays_ns,1.25
qfm_top,period_ns,1.25
qfm_top,power_mw,154.342
qfm_top,setup_slack_ns,0.17552
qfm_top,synth_cells,3674
qfm_top,timed_endpoints,8475
qfm_top,wire_length_um,299978
qfm_top_eco,bench_input_rate_pct,100
qfm_top_eco,bench_owner_latency_cycles,5
qfm_top_eco,cell_area_um2,1353.55
qfm_top_eco,core_area_um2,69584.5
qfm_top_eco,die_area_um2,70299.2
qfm_top_eco,die_aspect,4
qfm_top_eco,excepted_endpoints,356
qfm_top_eco,exceptions,12
qfm_top_eco,hold_slack_ns,0.007127
qfm_top_eco,max_delays_ns,1.25
qfm_top_eco,period_ns,1.25
qfm_top_eco,power_mw,154.328
qfm_top_eco,setup_slack_ns,0.175435
qfm_top_eco,synth_cells,3674
qfm_top_eco,timed_endpoints,8475
qfm_top_eco,wire_length_um,299978
