name,figure,value
gibli_eq,bench_loop_latency_cycles,18
gibli_eq,bench_mbist_cycles,53262
gibli_eq,bench_pass_cycles,6851
gibli_eq,cell_area_um2,541432
gibli_eq,core_area_um2,3.94778e+06
gibli_eq,die_area_um2,4.0618e+06
gibli_eq,excepted_endpoints,2572
gibli_eq,exceptions,7
gibli_eq,hold_slack_ns,0.017625
gibli_eq,max_delays_ns,63.333
gibli_eq,period_ns,13.333
gibli_eq,power_mw,123.771
gibli_eq,setup_slack_ns,0.218698
gibli_eq,synth_cells,37341
gibli_eq,timed_endpoints,38682
gibli_eq,wire_length_um,3.344e+06
gibli_eq_eco,bench_loop_latency_cycles,18
gibli_eq_eco,bench_pass_cycles,6851
gibli_eq_eco,cell_area_um2,538535
gibli_eq_eco,core_area_um2,3.8593e+06
gibli_eq_eco,die_area_um2,3.97207e+06
gibli_eq_eco,excepted_endpoints,2204
gibli_eq_eco,exceptions,7
gibli_eq_eco,hold_slack_ns,0.084213
gibli_eq_eco,max_delays_ns,63.333
gibli_eq_eco,period_ns,13.333
gibli_eq_eco,power_mw,127.562
gibli_eq_eco,setup_slack_ns,0.118796
gibli_eq_eco,synth_cells,34059
gibli_eq_eco,timed_endpoints,36005
gibli_eq_eco,wire_length_um,3.39616e+06
