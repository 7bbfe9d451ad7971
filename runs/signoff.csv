name,figure,value
ceq,bench_cycles,80054
ceq,bench_out_re_per_kcycle,1000
ceq,cell_area_um2,533537
ceq,core_area_um2,2.78303e+06
ceq,die_area_um2,2.85792e+06
ceq,excepted_endpoints,3384
ceq,exceptions,5
ceq,hold_slack_ns,0.056457
ceq,max_delays_ns,5
ceq,period_ns,10
ceq,power_mw,28.9263
ceq,setup_slack_ns,0.137689
ceq,synth_cells,27719
ceq,timed_endpoints,20643
ceq,wire_length_um,2.46207e+06
