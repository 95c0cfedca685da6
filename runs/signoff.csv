name,figure,value
cse_channel,bench_sample_interval_cycles,32
cse_channel,cell_area_um2,770264
cse_channel,core_area_um2,1.31312e+06
cse_channel,die_area_um2,1.33576e+06
cse_channel,excepted_endpoints,9592
cse_channel,exceptions,14
cse_channel,hold_slack_ns,0.066978
cse_channel,max_delays_ns,10
cse_channel,period_ns,6.45
cse_channel,power_mw,60.6791
cse_channel,setup_slack_ns,0.397008
cse_channel,synth_cells,41196
cse_channel,timed_endpoints,28863
cse_channel,wire_length_um,2.13582e+06
ocalyn_cse,bench_late_entries_found,9
ocalyn_cse,bench_pss_latency_cycles,43
ocalyn_cse,bench_sss_cycles,2539
ocalyn_cse,bench_sss_idle_latency_cycles,2836
ocalyn_cse,cell_area_um2,723211
ocalyn_cse,core_area_um2,6.64004e+06
ocalyn_cse,die_area_um2,6.90451e+06
ocalyn_cse,excepted_endpoints,1378
ocalyn_cse,exceptions,14
ocalyn_cse,hold_slack_ns,0.063817
ocalyn_cse,max_delays_ns,6
ocalyn_cse,period_ns,6.45
ocalyn_cse,power_mw,303.185
ocalyn_cse,setup_slack_ns,0.217326
ocalyn_cse,synth_cells,29340
ocalyn_cse,timed_endpoints,22613
ocalyn_cse,wire_length_um,2.24616e+06
