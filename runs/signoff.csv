name,figure,value
ceq,bench_cycles,80054
ceq,bench_memory_test_end_ns,267085
ceq,bench_memory_test_start_ns,805
ceq,bench_out_re_per_kcycle,1000
ceq,cell_area_um2,612638
ceq,core_area_um2,2.84887e+06
ceq,die_area_um2,2.92465e+06
ceq,excepted_endpoints,4058
ceq,exceptions,5
ceq,hold_slack_ns,0.091761
ceq,max_delays_ns,5
ceq,period_ns,10
ceq,power_mw,28.7567
ceq,setup_slack_ns,0.094493
ceq,synth_cells,29975
ceq,timed_endpoints,23492
ceq,wire_length_um,2.91967e+06
ceq_eco,bench_cycles,80054
ceq_eco,bench_memory_test_end_ns,267085
ceq_eco,bench_memory_test_start_ns,805
ceq_eco,bench_out_re_per_kcycle,1000
ceq_eco,cell_area_um2,612638
ceq_eco,core_area_um2,2.84887e+06
ceq_eco,die_area_um2,2.92465e+06
ceq_eco,excepted_endpoints,4058
ceq_eco,exceptions,5
ceq_eco,hold_slack_ns,0.091761
ceq_eco,max_delays_ns,5
ceq_eco,period_ns,10
ceq_eco,power_mw,28.7569
ceq_eco,setup_slack_ns,0.094366
ceq_eco,synth_cells,30007
ceq_eco,timed_endpoints,23492
ceq_eco,wire_length_um,2.92339e+06
