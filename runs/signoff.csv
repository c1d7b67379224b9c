name,figure,value
icu,bench_latency_error_cycles,0
icu,bench_users_per_slot,16
icu,cell_area_um2,788919
icu,core_area_um2,8.97436e+06
icu,die_area_um2,9.11536e+06
icu,excepted_endpoints,1632
icu,exceptions,16
icu,hold_slack_ns,0.083595
icu,max_delays_ns,25.3
icu,period_ns,9.3
icu,power_mw,52.0026
icu,setup_slack_ns,1.12097
icu,synth_cells,32595
icu,timed_endpoints,28643
icu,wire_length_um,4.50949e+06
icu_eco_a,bench_latency_error_cycles,0
icu_eco_a,bench_users_per_slot,16
icu_eco_a,cell_area_um2,790826
icu_eco_a,core_area_um2,8.97436e+06
icu_eco_a,die_area_um2,9.11536e+06
icu_eco_a,eco_disturbance,23
icu_eco_a,excepted_endpoints,1650
icu_eco_a,exceptions,16
icu_eco_a,hold_slack_ns,0.083597
icu_eco_a,max_delays_ns,25.3
icu_eco_a,period_ns,9.3
icu_eco_a,power_mw,52.078
icu_eco_a,setup_slack_ns,0.793655
icu_eco_a,synth_cells,32719
icu_eco_a,timed_endpoints,28697
icu_eco_a,wire_length_um,4.52532e+06
icu_eco_ab,bench_latency_error_cycles,0
icu_eco_ab,bench_users_per_slot,16
icu_eco_ab,cell_area_um2,791795
icu_eco_ab,core_area_um2,8.97436e+06
icu_eco_ab,die_area_um2,9.11536e+06
icu_eco_ab,eco_disturbance,0
icu_eco_ab,excepted_endpoints,1660
icu_eco_ab,exceptions,16
icu_eco_ab,hold_slack_ns,0.083208
icu_eco_ab,max_delays_ns,25.3
icu_eco_ab,period_ns,9.3
icu_eco_ab,power_mw,52.1101
icu_eco_ab,setup_slack_ns,0.793655
icu_eco_ab,synth_cells,32842
icu_eco_ab,timed_endpoints,28717
icu_eco_ab,wire_length_um,4.53338e+06
