name,figure,value
ceq,bench_cycles,80054
ceq,bench_out_re_per_kcycle,1000
ceq,cell_area_um2,552147
ceq,core_area_um2,2.78303e+06
ceq,die_area_um2,2.85792e+06
ceq,excepted_endpoints,3402
ceq,exceptions,5
ceq,hold_slack_ns,0.066053
ceq,max_delays_ns,5
ceq,period_ns,10
ceq,power_mw,32.7429
ceq,setup_slack_ns,0.091348
ceq,synth_cells,27955
ceq,timed_endpoints,20597
ceq,wire_length_um,2.42721e+06
