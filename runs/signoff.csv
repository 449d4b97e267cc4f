name,figure,value
gibli_eq,bench_loop_latency_cycles,18
gibli_eq,bench_pass_cycles,6851
gibli_eq,cell_area_um2,529998
gibli_eq,core_area_um2,3.8593e+06
gibli_eq,die_area_um2,3.97207e+06
gibli_eq,excepted_endpoints,2146
gibli_eq,exceptions,7
gibli_eq,hold_slack_ns,0.073919
gibli_eq,max_delays_ns,63.333
gibli_eq,period_ns,13.333
gibli_eq,power_mw,126.702
gibli_eq,setup_slack_ns,0.172996
gibli_eq,synth_cells,34898
gibli_eq,timed_endpoints,35672
gibli_eq,wire_length_um,3.3501e+06
