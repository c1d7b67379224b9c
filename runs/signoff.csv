name,figure,value
icu,bench_latency_error_cycles,0
icu,bench_users_per_slot,16
icu,cell_area_um2,768663
icu,core_area_um2,8.97436e+06
icu,die_area_um2,9.11536e+06
icu,excepted_endpoints,1672
icu,exceptions,16
icu,hold_slack_ns,0.045656
icu,max_delays_ns,25.3
icu,period_ns,9.3
icu,power_mw,32.6014
icu,setup_slack_ns,1.39208
icu,synth_cells,32858
icu,timed_endpoints,29155
icu,wire_length_um,4.75256e+06
icu_eco_a,bench_latency_error_cycles,0
icu_eco_a,bench_users_per_slot,16
icu_eco_a,cell_area_um2,769913
icu_eco_a,core_area_um2,8.97436e+06
icu_eco_a,die_area_um2,9.11536e+06
icu_eco_a,eco_disturbance,16
icu_eco_a,excepted_endpoints,1690
icu_eco_a,exceptions,16
icu_eco_a,hold_slack_ns,0.045731
icu_eco_a,max_delays_ns,25.3
icu_eco_a,period_ns,9.3
icu_eco_a,power_mw,32.6615
icu_eco_a,setup_slack_ns,1.0693
icu_eco_a,synth_cells,33012
icu_eco_a,timed_endpoints,29209
icu_eco_a,wire_length_um,4.75904e+06
icu_eco_ab,bench_latency_error_cycles,0
icu_eco_ab,bench_users_per_slot,16
icu_eco_ab,cell_area_um2,769913
icu_eco_ab,core_area_um2,8.97436e+06
icu_eco_ab,die_area_um2,9.11536e+06
icu_eco_ab,eco_disturbance,0
icu_eco_ab,excepted_endpoints,1700
icu_eco_ab,exceptions,16
icu_eco_ab,hold_slack_ns,0.045664
icu_eco_ab,max_delays_ns,25.3
icu_eco_ab,period_ns,9.3
icu_eco_ab,power_mw,32.6691
icu_eco_ab,setup_slack_ns,0.694036
icu_eco_ab,synth_cells,32884
icu_eco_ab,timed_endpoints,29219
icu_eco_ab,wire_length_um,4.79941e+06
