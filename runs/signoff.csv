name,figure,value
icu,bench_latency_error_cycles,0
icu,bench_users_per_slot,16
icu,cell_area_um2,787275
icu,core_area_um2,8.97436e+06
icu,die_area_um2,9.11536e+06
icu,excepted_endpoints,1624
icu,exceptions,16
icu,hold_slack_ns,0.101156
icu,max_delays_ns,25.3
icu,period_ns,9.3
icu,power_mw,51.9827
icu,setup_slack_ns,1.09004
icu,synth_cells,32595
icu,timed_endpoints,28639
icu,wire_length_um,4.5382e+06
