name,figure,value
ceq,bench_cycles,55014
ceq,bench_out_re_per_kcycle,1000
ceq,cell_area_um2,492234
ceq,core_area_um2,2.59867e+06
ceq,die_area_um2,2.67108e+06
ceq,excepted_endpoints,1814
ceq,exceptions,5
ceq,hold_slack_ns,0.035422
ceq,max_delays_ns,5
ceq,period_ns,10
ceq,power_mw,29.1779
ceq,setup_slack_ns,0.251718
ceq,synth_cells,24490
ceq,timed_endpoints,17175
ceq,wire_length_um,1.94748e+06
