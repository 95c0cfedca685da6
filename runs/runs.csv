run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_lanes6,cse_channel,synthesis,0.10,0.00,,,,737740,40126,LANES 6; slack by the synthesis estimate of the layout; area with both SRAMs
synth_top,ocalyn_cse,synthesis,0.003,0.00,,,,597413,21692,partitions as black boxes; area with the four SRAMs
place_lanes6,cse_channel,placement,0.321,0.000,,,,742774,43835,LANES 6; ideal clocks; cell area without SRAMs
place_top,ocalyn_cse,placement,-0.163,-0.208,,,,508061,27771,ideal clocks; cell area without SRAMs and partitions
place_lanes2,cse_channel,placement,0.319,0.000,,,,483030,24930,LANES 2 trial; synthesized 22726 cells
place_lanes3,cse_channel,placement,0.474,0.000,,,,605298,35324,LANES 3 trial; synthesized 32533 cells
place_lanes4,cse_channel,placement,0.383,0.000,,,,613429,34467,LANES 4 trial; synthesized 31741 cells
place_lanes5,cse_channel,placement,0.325,0.000,,,,683606,39558,LANES 5 trial; synthesized 36589 cells
place_strip498,ocalyn_cse,placement,0.304,0.000,,2450,,503699,27487,tone memories at mid-height; strip 498 um; die 7.035 mm2; overflow as congested gcells
place_strip497_narrow,ocalyn_cse,placement,0.308,0.000,,2570,,,,channels 7.56 um and margins 30.24 um; die 6.807 mm2
place_stack_north,ocalyn_cse,placement,0.277,0.000,,0,,,,tone memories at the north end; die 6.807 mm2; aspect 1.41
place_partition567,ocalyn_cse,placement,0.307,0.000,,0,,,,partition 567 um high; die 6.798 mm2; aspect 1.23
place_partition567,cse_channel,placement,0.341,0.000,,0,,,,partition 567 um high
route_strip477,ocalyn_cse,global_route,,,,,,,,strip 477 um; global route failed after repair
route_strip530,ocalyn_cse,route,-0.061,,,449,0,,,strip 530 um; die 6.926 mm2; miss on rpt_tready paths
route_strip550,ocalyn_cse,route,-0.489,,,896,0,,,strip 550 um; die 6.973 mm2; miss on rpt_tready paths
route_first,cse_channel,cts,0.261,0.000,0.100,,,760970,45563,
route_first,cse_channel,global_route,0.326,0.000,0.100,19,,762204,45670,overflow as gcells over the adjusted capacity
route_first,cse_channel,route,0.291,0.000,0.085,,0,762204,45670,extracted wires
route_first,cse_channel,final,0.291,0.000,0.085,,0,762204,45670,die 1.330 mm2; sign-off setup +0.337 hold +0.088
route_first,ocalyn_cse,cts,0.279,0.000,0.100,,,511757,28131,strip 510 um
route_first,ocalyn_cse,global_route,0.250,0.000,0.100,488,,520305,29404,overflow as gcells over the adjusted capacity
route_first,ocalyn_cse,route,0.177,0.000,0.115,,0,520305,29404,extracted wires
route_first,ocalyn_cse,final,0.177,0.000,0.115,,0,520305,29404,die 6.880 mm2; aspect 1.24; sign-off setup +0.156 hold +0.097
route_ring_clears,cse_channel,final,0.242,0.000,0.078,28,0,765724,45682,netlist with the ring node's synchronous clears; die 1.336 mm2; overflow from global route
route_ring_clears,ocalyn_cse,route,-0.107,-0.107,0.086,670,0,529774,29818,netlist with the ring node's synchronous clears; miss on rpt_tready paths
route_ring_clears,ocalyn_cse,final,0.196,0.000,0.111,,0,540154,30863,after repair on extracted wires; die 6.905 mm2
repair_scan_free,cse_channel,final,0.318,0.000,0.080,21,0,766123,45602,setup repaired with the scan controls free at both levels
repair_scan_free,ocalyn_cse,final,0.033,0.000,0.124,671,0,532401,30262,setup repaired with the scan controls free; test_mode into u_chan3 -0.123 with them free
repair_scan_held_top,ocalyn_cse,final,-0.282,-0.776,0.124,759,0,529701,30223,controls free in the partition and held at the top; rpt_tready paths
repair_slew_margin,cse_channel,final,0.314,0.000,0.091,28,0,767332,45764,controls free in the partition; slew margin 60%; sign-off setup +0.369 hold +0.097; shift recovery +2.324
repair_slew_margin,ocalyn_cse,final,0.228,0.000,0.089,724,0,532189,30611,controls held at the top; slew margin 60%; die 6.905 mm2; sign-off setup +0.194 hold +0.087
fit_both_1,cse_channel,final,0.320,0.000,0.088,29,0,,48635,one wire table fitted on the platform run; margins 0/0.1/0.1/0.1; sign-off timing setup +0.338 hold +0.097
fit_both_1,ocalyn_cse,final,0.235,0.000,0.089,674,0,,34292,one wire table fitted on the platform run; sign-off timing setup +0.257 hold +0.086
fit_level,cse_channel,final,0.285,0.000,,,0,,49326,a wire table for each level; margins 0.22/0.09/0.03/0.00; sign-off setup +0.298 hold +0.108
fit_level,ocalyn_cse,final,0.216,0.000,,,0,,33843,a wire table for each level; sign-off not run
fit_both_2,cse_channel,final,0.191,0.000,0.083,,0,,47798,one wire table fitted on fit_level; margins 0.22/0.09/0.03/0.00; sign-off setup +0.204 hold +0.107
fit_both_2,ocalyn_cse,final,0.292,0.000,0.094,,0,,34811,one wire table fitted on fit_level; sign-off setup +0.300 hold +0.112
margins_2,cse_channel,final,0.236,0.000,0.099,24,0,786515,47231,margins 0.37/0.17/0.17/0.01; sign-off setup +0.272 hold +0.109
margins_2,ocalyn_cse,final,0.269,0.000,0.095,620,0,573623,34314,margins 0.37/0.17/0.17/0.01; die 6.905 mm2; sign-off setup +0.300 hold +0.111
clock_1,cse_channel,final,0.295,0.000,0.087,,0,,49285,clock tree on global routes priced at 0.937; repair slew 20% of the limit; sign-off setup +0.300 hold +0.105
clock_1,ocalyn_cse,final,0.187,0.000,0.090,,0,569350,33853,as above; sign-off setup +0.201 hold +0.113
clock_2,ocalyn_cse,route,0.118,0.000,0.087,65,0,568256,33718,clock ratio by level (0.930 and 0.903); global route left 65 gcell edges short at the transform's west side; sign-off setup +0.180 hold +0.093
clock_3,cse_channel,final,0.246,0.000,0.096,0,0,788433,47403,clock ratio by level (0.928 and 0.931) from clock_2; repair slew back to 40%; sign-off setup +0.281 hold +0.109
clock_3,ocalyn_cse,final,0.289,0.000,0.095,0,0,574047,34267,as above; sign-off setup +0.307 hold +0.109; every stage margin held
coupling_2,cse_channel,final,0.235,0.000,0.092,24,,,47231,wire capacitance coupled to track usage at global route (values from coupling_1); sign-off setup +0.264 hold +0.099
coupling_2,ocalyn_cse,final,0.297,0.000,0.067,719,,,34188,as above; sign-off setup +0.302 hold +0.095
clock_4,cse_channel,final,0.248,0.000,0.095,30,0,788433,47403,clock pricing of clock_3 and the coupling of coupling_2; sign-off setup +0.276 hold +0.109
clock_4,ocalyn_cse,final,0.274,0.000,0.102,699,0,567247,33666,as above; sign-off setup +0.299 hold +0.120; delay 500 of 500 at both levels; every stage margin held
release_1_0,cse_channel,final,0.248,0.000,0.095,30,0,788433,47403,make signoff from a clean clone of aa92d45; SIGNOFF PASS; sign-off setup +0.276 hold +0.109
release_1_0,ocalyn_cse,final,0.189,0.000,0.084,1348,0,711060,42015,equalizer's channel estimate (W1); global route left no edge short of tracks; SIGNOFF PASS; sign-off setup +0.200 hold +0.102; flat timing setup +0.149 hold +0.084
eco_first,ocalyn_cse,global_route,,,,10155,,,,late-entry change with its first placement; 623 gcell edges short of tracks; global route failed (runs record eco_late_entries)
eco_stack_side,ocalyn_cse,global_route,,,,9487,,,,cells beside the tone-memory stack held to 30%; 1795 edges short; global route failed
eco_memory_south,ocalyn_cse,global_route,,,,9563,,,,lowest tone memory turned to face south; 536 edges short; global route failed
eco_metal2,ocalyn_cse,global_route,,,,7017,,,,Metal2 global-route adjustment 0.50 in place of 0.65; 694 edges short; global route failed
eco_late_entries,cse_channel,final,0.263,0.000,0.091,43,0,795814,48657,late-entry change (cand_data 48 bits); netlist at 61.7% of the frozen outline; sign-off setup +0.282 hold +0.100
eco_late_entries,ocalyn_cse,final,0.170,0.000,0.098,3779,0,724479,43060,late-entry change with each partition's output registers kept within 80 um of its pins; no edge short of tracks
release_1_1,cse_channel,final,0.263,0.000,0.091,43,0,795814,48657,make signoff from a clean clone of d220c1b (release 1.1 in the patched copy); SIGNOFF PASS; sign-off setup +0.282 hold +0.100
release_1_1,ocalyn_cse,final,0.170,0.000,0.098,3779,0,724479,43060,late-entry change; SIGNOFF PASS; sign-off setup +0.199 hold +0.116; flat timing setup +0.170 hold +0.074; delay 499 of 500 at both levels
fold_1_1,cse_channel,final,0.263,0.000,0.091,43,0,795814,48657,release 1.1 folded into the tree; netlists equal release 1.1's (SHA-256); layout and wire report equal release_1_1
fold_1_1,ocalyn_cse,final,0.170,0.000,0.098,3779,0,724479,43060,release 1.1 folded into the tree; same figures as release_1_1
gr_sessions_1,cse_channel,final,0.248,0.000,0.074,32,0,,45805,global-route stage in three sessions; hold at the fast corner alone (runs record layout_global_route_estimate)
gr_sessions_1,ocalyn_cse,final,-0.413,,0.091,1170,0,,40828,hold at the fast corner alone put 1095 hold buffers on paths without the slow corner; stage -0.863; a tone-memory read register crossed its memory
fanout_region,ocalyn_cse,global_route,,,,,,,,rpt_tready logic in a band beside the report registers and read-register regions; global route failed with 1814 edges short of tracks
memory_regions,ocalyn_cse,place,,,,791,,,36820,read-register regions alone; 791 gcells short of tracks at placement
gr_sessions_2,cse_channel,final,0.248,0.000,0.066,32,0,,45802,hold with both corners; sign-off setup +0.303 hold +0.080; delay 500 of 500
gr_sessions_2,ocalyn_cse,final,0.173,0.000,0.072,955,0,,39981,rpt_tready logic kept from placement; sign-off setup +0.191 hold +0.092; delay 492 of 500; placement excess 0.375
clock_refit,ocalyn_cse,final,-0.717,,0.104,1113,0,,40546,clock ratios fitted again; a tone-memory read register drawn across its memory by timing-driven placement
memory_keep,cse_channel,final,-0.110,,0.132,19,0,,45340,read registers kept at their pins at both levels; the history memory's read paths lost 0.39 ns
slew_route,cse_channel,final,0.276,0.000,0.091,26,0,,46323,0.75 ns edge in the global-route stage; sign-off setup +0.310 hold +0.101; delay 500 of 500
slew_route,ocalyn_cse,final,0.135,0.000,0.062,943,0,,39637,top read registers kept; sign-off setup +0.157 hold +0.078; delay 500 of 500; a fan-out rebuilt as a chain of nine buffers after the clock tree; placement excess 2.324
no_buffer_removal,cse_channel,final,0.281,0.000,0.092,22,0,,45957,no buffer removed after placement; sign-off setup +0.316 hold +0.104
no_buffer_removal,ocalyn_cse,final,0.066,0.000,0.053,884,0,,40254,sign-off setup +0.178 hold +0.081; excess 0.399 and 0.279 at placement and clock tree
slew_all,cse_channel,final,0.377,0.000,0.080,32,0,,46682,0.75 ns edge from placement on; sign-off setup +0.460 hold +0.108
slew_all,ocalyn_cse,final,0.158,0.000,0.093,970,0,,40367,sign-off setup +0.164 hold +0.086; placement excess 0.632 from clock skew
place_margin,ocalyn_cse,final,0.190,0.000,0.085,896,0,,40002,top placement margin 0.65 ns; sign-off setup +0.207 hold +0.094; every stage within its margin at both levels
long_net_spacing,cse_channel,final,0.293,0.000,0.078,54,0,,46897,twice the spacing on 3475 nets of 100 um; capacitance 55.0%; sign-off setup +0.424 hold +0.087; dropped
long_net_spacing,ocalyn_cse,final,0.038,0.000,0.056,2065,0,,40882,twice the spacing on 3956 nets; capacitance 39.4%; layout 14 min; sign-off setup +0.101 hold +0.063; delay 494 of 500; dropped
coupling_per_level,cse_channel,final,0.377,0.000,0.080,32,0,,46682,ground and coupling values fitted to each level; capacitance 57.4%; delay 500 of 500; layout as place_margin
coupling_per_level,ocalyn_cse,final,0.190,0.000,0.085,896,0,,40002,capacitance 53.9%; delay 500 of 500
root_at_pin,cse_channel,final,0.305,0.000,0.076,35,0,,46698,each clock's root buffer beside its pin; sign-off setup +0.412 hold +0.104; delay 500 of 500; capacitance 57.3%
root_at_pin,ocalyn_cse,final,0.074,0.000,0.095,878,0,,39872,sign-off setup +0.175 hold +0.115; hand-off model within -0.191 to +0.007 ns of flat timing; capacitance 50.3%
release_1_2,cse_channel,final,0.305,0.000,0.076,35,0,771301,46698,make signoff from a clean clone of 80cadfc (release 1.2); SIGNOFF PASS; sign-off setup +0.412 hold +0.104; delay 500 of 500; capacitance 57.3%
release_1_2,ocalyn_cse,final,0.074,0.000,0.095,878,0,694763,39872,SIGNOFF PASS; sign-off setup +0.175 hold +0.115; flat timing setup +0.074 hold +0.044; every stage within its margin; capacitance 50.3%
release_1_2_1,cse_channel,final,0.305,0.000,0.076,35,0,771301,46698,make signoff from a clean clone of 9039c04 (release 1.2.1); layout equal to release_1_2; SIGNOFF PASS on the kit's Liberty; sign-off setup +0.353 hold +0.091; stage margins passed at placement and clock tree (listed)
release_1_2_1,ocalyn_cse,final,0.074,0.000,0.095,878,0,694763,39872,SIGNOFF PASS on the kit's Liberty; sign-off setup +0.117 hold +0.097; flat timing on sign-off's extraction setup +0.116 hold +0.033; stage margins passed after the clock tree and detailed route (listed)
target_partition,cse_channel,final,0.414,0.000,0.081,31,0,769298,46530,repair targets 0.44 at placement 0.25 after the tree 0.03 after detailed routing; sign-off setup +0.434 hold +0.077; stage excess 0.274 0.119 0.021 0.001; delay 500 of 500; runs record layout_stage_margins
target_partition,ocalyn_cse,final,0.041,,,874,,,39831,top as released but 0.03 after detailed routing; 7 threads; sign-off setup +0.060 hold +0.078; stage excess 0.556 0.444 0.055 0.012; other figures overwritten
target_top_cts,ocalyn_cse,final,0.036,0.000,0.079,937,0,696506,39948,partition as released; top repairs to 0.45 after the tree; 7 threads; sign-off setup +0.075 hold +0.082; stage excess 0.779 0.229 0.130 0.013; delay 500 of 500
target_both,ocalyn_cse,final,0.015,0.000,0.101,893,0,698486,40450,partition as target_partition; top repairs to 0.45 after the tree; sign-off setup +0.020 hold +0.101; stage excess 0.658 0.561 0.049 0.013; delay 496 of 500
target_top_all,ocalyn_cse,final,-0.115,-0.639,0.125,1020,0,710013,41523,partition as target_partition; top repairs to 0.83 0.62 0.18 0.03; sign-off setup -0.070 hold +0.089; six endpoints passed the route stage's margin and failed at sign-off; delay 500 of 500
release_run_499c140,cse_channel,final,0.305,0.000,0.076,35,0,771301,46698,make signoff from a clean clone of 499c140 (first run for release 1.2.2); layout equal to release_1_2; SIGNOFF PASS; sign-off setup +0.353 hold +0.091; every stage within its margin (0.44 0.25 0.10 0.06)
release_run_499c140,ocalyn_cse,final,0.074,0.000,0.095,878,0,694763,39872,SIGNOFF PASS; sign-off setup +0.117 hold +0.097; flat timing setup +0.116 hold +0.033; every stage within its margin (0.83 0.62 0.18 0.07); delay 500 of 500 at both levels
margins_rtl_1_0,cse_channel,final,0.356,0.000,0.073,15,0,773602,46500,release 1.0 RTL (aa92d45) through the flow of release 1.2.2 as a test of the stage margins; sign-off setup +0.401 hold +0.072; every stage within its margin; delay 500 of 500
margins_rtl_1_0,ocalyn_cse,final,0.119,0.000,0.066,913,0,685332,39616,sign-off setup +0.045 hold +0.072; placement excess 2.112 over its margin 0.83 on u_tone_mem.g_macro[3] A_DIN[0] (hold buffers after the tree); other stages within their margins; delay 496 of 500
place_hold_repair,cse_channel,final,0.383,0.000,0.056,23,0,772408,47120,placement repairs hold on ideal clocks (commit b446c35); sign-off setup +0.375 hold +0.049; every stage within its margin (0.292 0.068 0.012 0.005); delay 500 of 500; capacitance 57.8%
place_hold_repair,ocalyn_cse,final,0.113,0.000,0.081,920,0,700914,40588,sign-off setup +0.129 hold +0.083; flat timing +0.090 +0.049; every stage within its margin (0.726 0.401 0.070 0.027); delay 500 of 500; capacitance 53.0%
margins_rtl_1_0_hold,cse_channel,final,0.379,0.000,0.066,17,0,773546,46423,release 1.0 RTL with placement hold repair; 6 threads; sign-off setup +0.392 hold +0.063; every stage within its margin; delay 500 of 500
margins_rtl_1_0_hold,ocalyn_cse,final,0.060,0.000,0.083,802,0,681841,39193,sign-off setup +0.060 hold +0.086; excess 1.819 at placement and 0.943 after the tree on tone memory A_DIN[0] over margins 0.83 and 0.62; delay 486 of 500
release_1_2_2,cse_channel,final,0.383,0.000,0.056,23,0,772408,47120,make signoff from a clean clone of b446c35 (release 1.2.2); SIGNOFF PASS; sign-off setup +0.375 hold +0.049; every stage within its margin (0.292 0.068 0.012 0.005 against 0.44 0.25 0.10 0.06); delay 500 of 500; capacitance 57.8%
release_1_2_2,ocalyn_cse,final,0.113,0.000,0.081,920,0,700914,40588,SIGNOFF PASS; sign-off setup +0.129 hold +0.083; flat timing setup +0.090 hold +0.049; every stage within its margin (0.726 0.401 0.070 0.027 against 0.83 0.62 0.18 0.07); delay 500 of 500; capacitance 53.0%
place_hold_first,cse_channel,final,0.340,0.000,0.050,25,0,772207,46709,hold repair ahead of setup repair at placement and no buffer removal (not kept); 7 threads; sign-off setup +0.341 hold +0.045; placement excess 0.482 over its margin 0.44; delay 500 of 500
place_hold_first,ocalyn_cse,final,0.099,0.000,0.078,915,0,704972,40732,sign-off setup +0.101 hold +0.089; every stage within its margin; delay 494 of 500
place_hold_first_rtl_1_0,cse_channel,final,0.284,0.000,0.058,30,0,778140,47247,release 1.0 RTL with hold repair ahead of setup repair at placement (not kept); sign-off setup +0.330 hold +0.053; every stage within its margin; delay 500 of 500
place_hold_first_rtl_1_0,ocalyn_cse,final,0.063,0.000,0.083,947,0,699235,40396,sign-off setup +0.065 hold +0.083; placement excess 0.904 over 0.83 on u_fft.u_estimate; clock tree 0.554 within 0.62; delay 499 of 500
read_regs_first,ocalyn_cse,final,-0.026,-0.032,0.101,,0,715062,41749,first layout of the 1.3 RTL with the sector test in CTRL; worst paths tone memory reads through two buf_16 from registers in the other bank pair's band
read_regs_placed,ocalyn_cse,final,0.030,0.000,0.090,,0,,,same RTL with the read registers placed at their pins; worst path rpt_tready to the report register
layout_1_3,cse_channel,final,0.348,0.000,0.069,,0,770264,47040,RTL of 8e0f707 with the read-register placement; sign-off timing setup +0.397 hold +0.067; every stage within its margin (0.351 0.177 0.013 0.004); delay 500 of 500; capacitance 56.8%; floorplan utilization 61.77%
layout_1_3,ocalyn_cse,final,0.252,0.000,0.068,1210,0,723211,42288,sign-off timing setup +0.217 hold +0.064; every stage within its margin (0.669 0.256 0.039 0.065); delay 500 of 500; capacitance 52.1%
select_written_out,ocalyn_cse,global_setup,,,,9366,,,,RTL of 73bc02e with the entry-offset select written out (code 3 reads offset 0); global route stopped with congestion (GRT-0116) at the west end of the band between tone memories 2 and 3, up to 160% near (2448, 1786) um; not kept
release_1_3,cse_channel,final,0.348,0.000,0.069,,0,770264,47040,make signoff from a clean clone of 73bc02e (release 1.3); SIGNOFF PASS; sign-off setup +0.397 hold +0.067; every stage within its margin (0.351 0.177 0.013 0.004); delay 500 of 500; capacitance 56.8%; --release SIGNOFF PASS
release_1_3,ocalyn_cse,final,0.252,0.000,0.068,,0,723211,42288,SIGNOFF PASS; sign-off setup +0.217 hold +0.064; flat timing setup +0.157 hold +0.046; every stage within its margin (0.669 0.256 0.039 0.065); delay 500 of 500; capacitance 52.1%; --release SIGNOFF PASS; make handoff failed on one model port by 0.1 ps
layout_1_3_1,cse_channel,final,0.258,0.000,0.084,,0,765657,46566,RTL of 29d64eb with hold repair padding with delay cells; sign-off setup +0.297 hold +0.078; 110 cells named by hold repair (78 delay cells) against 429 in release 1.3; stage excess 0.716 0.083 0.095 0.014 against margins set again to 0.77 0.32 0.15 0.07; delay 499 of 500; capacitance 60.3%
layout_1_3_1,ocalyn_cse,final,0.191,0.000,0.034,,0,712939,41273,sign-off setup +0.193 hold +0.037; 499 cells named by hold repair (200 delay cells) against 740 in release 1.3; stage excess 1.553 1.267 0.018 0.009 against margins 1.61 1.32 0.18 0.07 (placement and clock tree set again on this layout); delay 488 of 500; capacitance 51.5%
flow_1_3_1_on_rtl_1_3,cse_channel,final,0.312,0.000,0.071,,0,767613,46735,release 1.3 RTL through the flow of 995298d (held out for the margins); sign-off setup +0.390 hold +0.068; stage excess 0.681 0.266 0.015 0.005, which set the partition's clock-tree margin
flow_1_3_1_on_rtl_1_3,ocalyn_cse,final,-0.104,-0.182,0.110,,0,726952,42667,release 1.3 RTL through the flow of 995298d; sign-off setup -0.046 (u_fft butterfly sum to upper_real_out with 0.21 ns of clock skew) and slew 1.111 ns against 0.595 at a tone memory's A_ADDR[0]; every stage excess within the margins set on layout_1_3_1 (1.324 1.295 0.104 0.004), no endpoint that met a margin failed; not kept
release_1_3_1,cse_channel,final,0.258,0.000,0.084,,0,765657,46566,make signoff from a clean clone of 9ed39d3 (release 1.3.1); SIGNOFF PASS with the record within 2%; sign-off setup +0.297 hold +0.078; every stage within its margin (0.716 0.083 0.095 0.014); delay 499 of 500; capacitance 60.3%; --release SIGNOFF PASS
release_1_3_1,ocalyn_cse,final,0.191,0.000,0.034,,0,712939,41273,SIGNOFF PASS; sign-off setup +0.193 hold +0.037; flat timing setup +0.130 hold +0.036; every stage within its margin (1.553 1.267 0.018 0.009); delay 488 of 500; capacitance 51.5%; --release SIGNOFF PASS; make handoff passed (model -0.180 to +0.006 ns of flat timing)
layout_1_3_2,cse_channel,final,0.322,0.000,0.081,,0,765653,46565,RTL of 29d64eb with the clock values fitted again on the release 1.3.1 layouts (db21e36); sign-off timing setup +0.357 hold +0.074; 110 cells named by hold repair (78 delay cells); stage excess 0.717 0.077 0.035 0.011 within margins 0.77 0.32 0.15 0.07; delay 500 of 500; clock median 1.007; capacitance 60.6%
layout_1_3_2,ocalyn_cse,final,0.269,0.000,0.032,,0,695714,39683,sign-off timing setup +0.305 hold +0.035; 395 cells named by hold repair (116 delay cells) against 499; stage excess 0.919 0.453 0.053 0.004 within margins 1.61 1.32 0.18 0.07; delay 500 of 500 (488 before); clock median 1.000 (1.052 before); capacitance 51.6%
flow_1_3_2_on_rtl_1_3,cse_channel,final,0.369,0.000,0.064,,0,767705,46736,release 1.3 RTL through the flow and clock values of db21e36 (held out); sign-off timing checks only: setup +0.419 hold +0.071; stage excess 0.683 0.268 0.008 0.004; delay 500 of 500; clock median 1.014; not kept
flow_1_3_2_on_rtl_1_3,ocalyn_cse,final,0.197,0.000,0.022,,0,711087,41001,sign-off timing checks only: setup +0.247 hold +0.027 and every electrical limit met (the 1.3.1 clock values had failed setup by 0.046 and one slew); stage excess 0.736 0.495 0.139 0.017; delay 499 of 500 (u_fetch.write_enable to a tone memory's A_DIN[27] 6.1% late, clock median 0.955); not kept
release_1_3_2,cse_channel,final,0.322,0.000,0.081,,0,765653,46565,make signoff from a clean clone of 8d9129d (release 1.3.2); SIGNOFF PASS with the record within 2%; sign-off setup +0.357 hold +0.074; every stage within its margin (0.717 0.077 0.035 0.011); delay 500 of 500; capacitance 60.6%; --release SIGNOFF PASS
release_1_3_2,ocalyn_cse,final,0.269,0.000,0.032,,0,695714,39683,SIGNOFF PASS; sign-off setup +0.305 hold +0.035; flat timing setup +0.304 hold +0.035; every stage within its margin (0.919 0.453 0.053 0.004); delay 500 of 500; capacitance 51.6%; --release SIGNOFF PASS; make handoff passed (model -0.193 to +0.007 ns of flat timing)
