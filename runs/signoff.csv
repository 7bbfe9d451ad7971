name,figure,value
ceq,bench_cycles,80054
ceq,bench_out_re_per_kcycle,1000
ceq,cell_area_um2,529099
ceq,core_area_um2,2.78303e+06
ceq,die_area_um2,2.85792e+06
ceq,excepted_endpoints,3436
ceq,exceptions,5
ceq,hold_slack_ns,0.05522
ceq,max_delays_ns,5
ceq,period_ns,10
ceq,power_mw,28.9586
ceq,setup_slack_ns,0.193057
ceq,synth_cells,27810
ceq,timed_endpoints,20770
ceq,wire_length_um,2.34456e+06
