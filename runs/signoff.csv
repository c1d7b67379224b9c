name,figure,value
icu,bench_latency_error_cycles,0
icu,bench_users_per_slot,16
icu,cell_area_um2,778944
icu,core_area_um2,8.97436e+06
icu,die_area_um2,9.11536e+06
icu,excepted_endpoints,1676
icu,exceptions,16
icu,hold_slack_ns,0.086696
icu,max_delays_ns,25.3
icu,period_ns,9.3
icu,power_mw,33.0976
icu,setup_slack_ns,1.40091
icu,synth_cells,32890
icu,timed_endpoints,29157
icu,wire_length_um,4.6165e+06
icu_eco_a,bench_latency_error_cycles,0
icu_eco_a,bench_users_per_slot,16
icu_eco_a,cell_area_um2,781159
icu_eco_a,core_area_um2,8.97436e+06
icu_eco_a,die_area_um2,9.11536e+06
icu_eco_a,eco_disturbance,23
icu_eco_a,excepted_endpoints,1694
icu_eco_a,exceptions,16
icu_eco_a,hold_slack_ns,0.084363
icu_eco_a,max_delays_ns,25.3
icu_eco_a,period_ns,9.3
icu_eco_a,power_mw,33.1602
icu_eco_a,setup_slack_ns,1.10156
icu_eco_a,synth_cells,33886
icu_eco_a,timed_endpoints,29211
icu_eco_a,wire_length_um,4.6239e+06
icu_eco_ab,bench_latency_error_cycles,0
icu_eco_ab,bench_users_per_slot,16
icu_eco_ab,cell_area_um2,781159
icu_eco_ab,core_area_um2,8.97436e+06
icu_eco_ab,die_area_um2,9.11536e+06
icu_eco_ab,eco_disturbance,0
icu_eco_ab,excepted_endpoints,1704
icu_eco_ab,exceptions,16
icu_eco_ab,hold_slack_ns,0.083556
icu_eco_ab,max_delays_ns,25.3
icu_eco_ab,period_ns,9.3
icu_eco_ab,power_mw,33.168
icu_eco_ab,setup_slack_ns,1.10145
icu_eco_ab,synth_cells,32929
icu_eco_ab,timed_endpoints,29221
icu_eco_ab,wire_length_um,4.66382e+06
