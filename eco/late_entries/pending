# Open items of the project's own checks (make rc-report), with their figures.
# Runs records layout_wire_fit, layout_wire_coupling and layout_clock_pricing give the runs, the causes and the attempts.
rc-capacitance-cse_channel  50.5% of 4,347 nets of 100 um or more within 10% of extracted capacitance after global route (release run), against 90%, with coupling weighted by track usage (48.7% with the per-layer table alone); the global routes' usage explains 5% to 38% of how much of a wire's length has a neighbour on the next track, and only 51% of the nets keep their global-route length within 10% in detailed routing (runs record layout_wire_coupling)
rc-capacitance-ocalyn_cse   43.3% of 4,472 nets of 100 um or more within 10% of extracted capacitance after global route (release run), against 90%, with coupling weighted by track usage (37.4% with the per-layer table alone); same causes as the partition (7% to 18% of the neighbour variance, 41% of the nets within 10% in length)
stage-margins               after the clock tree the top's rpt_tdata[57] exceeded its sign-off slack by 0.203 ns against a margin of 0.17 ns (release run; placement 0.303 of 0.37, global route 0.129 of 0.17, detailed route -0.004 of 0.01 hold); repair at global route removed the buffer behind an a22oi_1 that then drives a 0.053 pF wire at a 0.74 ns edge, which the global routes priced at 0.431 ns of slack against 0.221 extracted; no endpoint that met a margin failed at sign-off (runs record layout_clock_pricing)
