name,figure,value
ceq,bench_cycles,80054
ceq,bench_out_re_per_kcycle,1000
ceq,cell_area_um2,553122
ceq,core_area_um2,2.78303e+06
ceq,die_area_um2,2.85792e+06
ceq,excepted_endpoints,3386
ceq,exceptions,5
ceq,hold_slack_ns,0.047168
ceq,max_delays_ns,5
ceq,period_ns,10
ceq,power_mw,32.8674
ceq,setup_slack_ns,0.281158
ceq,synth_cells,27955
ceq,timed_endpoints,20547
ceq,wire_length_um,2.39722e+06
