name,figure,value
cse_channel,bench_sample_interval_cycles,32
cse_channel,cell_area_um2,765653
cse_channel,core_area_um2,1.31312e+06
cse_channel,die_area_um2,1.33576e+06
cse_channel,excepted_endpoints,9586
cse_channel,exceptions,14
cse_channel,hold_slack_ns,0.07439
cse_channel,max_delays_ns,10
cse_channel,period_ns,6.45
cse_channel,power_mw,59.4726
cse_channel,setup_slack_ns,0.357209
cse_channel,synth_cells,41106
cse_channel,timed_endpoints,28861
cse_channel,wire_length_um,2.04017e+06
ocalyn_cse,bench_late_entries_found,9
ocalyn_cse,bench_pss_latency_cycles,43
ocalyn_cse,bench_sss_cycles,2539
ocalyn_cse,bench_sss_idle_latency_cycles,2836
ocalyn_cse,cell_area_um2,695714
ocalyn_cse,core_area_um2,6.64004e+06
ocalyn_cse,die_area_um2,6.90451e+06
ocalyn_cse,excepted_endpoints,1370
ocalyn_cse,exceptions,14
ocalyn_cse,hold_slack_ns,0.034736
ocalyn_cse,max_delays_ns,6
ocalyn_cse,period_ns,6.45
ocalyn_cse,power_mw,296.295
ocalyn_cse,setup_slack_ns,0.30501
ocalyn_cse,synth_cells,29212
ocalyn_cse,timed_endpoints,22605
ocalyn_cse,wire_length_um,2.05008e+06
