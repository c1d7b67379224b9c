name,figure,value
icu,bench_latency_error_cycles,0
icu,bench_users_per_slot,16
icu,cell_area_um2,792055
icu,core_area_um2,8.97436e+06
icu,die_area_um2,9.11536e+06
icu,excepted_endpoints,1668
icu,exceptions,16
icu,hold_slack_ns,0.093872
icu,max_delays_ns,25.3
icu,period_ns,9.3
icu,power_mw,34.774
icu,setup_slack_ns,1.07941
icu,synth_cells,32890
icu,timed_endpoints,28877
icu,wire_length_um,4.55481e+06
icu_eco_a,bench_latency_error_cycles,0
icu_eco_a,bench_users_per_slot,16
icu_eco_a,cell_area_um2,793912
icu_eco_a,core_area_um2,8.97436e+06
icu_eco_a,die_area_um2,9.11536e+06
icu_eco_a,eco_disturbance,15
icu_eco_a,excepted_endpoints,1686
icu_eco_a,exceptions,16
icu_eco_a,hold_slack_ns,0.093872
icu_eco_a,max_delays_ns,25.3
icu_eco_a,period_ns,9.3
icu_eco_a,power_mw,34.8408
icu_eco_a,setup_slack_ns,1.06534
icu_eco_a,synth_cells,33886
icu_eco_a,timed_endpoints,28931
icu_eco_a,wire_length_um,4.56809e+06
icu_eco_ab,bench_latency_error_cycles,0
icu_eco_ab,bench_users_per_slot,16
icu_eco_ab,cell_area_um2,794945
icu_eco_ab,core_area_um2,8.97436e+06
icu_eco_ab,die_area_um2,9.11536e+06
icu_eco_ab,eco_disturbance,6
icu_eco_ab,excepted_endpoints,1696
icu_eco_ab,exceptions,16
icu_eco_ab,hold_slack_ns,0.093831
icu_eco_ab,max_delays_ns,25.3
icu_eco_ab,period_ns,9.3
icu_eco_ab,power_mw,34.876
icu_eco_ab,setup_slack_ns,0.962568
icu_eco_ab,synth_cells,32929
icu_eco_ab,timed_endpoints,28951
icu_eco_ab,wire_length_um,4.58575e+06
