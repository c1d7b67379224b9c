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
