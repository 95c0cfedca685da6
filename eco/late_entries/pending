# Open items of the project's own checks (make rc-report), with their figures.
# Runs records layout_wire_fit, layout_wire_coupling and layout_clock_pricing give the runs, the causes and the attempts.
rc-capacitance-cse_channel  51.0% of 4,351 nets of 100 um or more within 10% of extracted capacitance after global route (release 1.1), against 90%, with coupling weighted by track usage (47.6% with the per-layer table alone); the global routes' usage explains 5% to 38% of how much of a wire's length has a neighbour on the next track, and only 51% of the nets keep their global-route length within 10% in detailed routing (runs record layout_wire_coupling)
rc-capacitance-ocalyn_cse   46.8% of 4,511 nets of 100 um or more within 10% of extracted capacitance after global route (release 1.1), against 90%, with coupling weighted by track usage (38.6% with the per-layer table alone); same causes as the partition
stage-margins               after the clock tree the top's rpt_tdata[28] exceeded its sign-off slack by 0.331 ns against a margin of 0.17 ns (release 1.1; placement 0.220 of 0.37, global route 0.074 of 0.17, detailed route -0.003 of 0.01); the endpoint is a report output register on the paths from rpt_tready, as rpt_tdata[57] was in release 1.0, and its cause there is the one that runs record layout_clock_pricing gives; no endpoint that met a margin failed at sign-off (runs record layout_clock_pricing)
rc-delay-cse_channel        499 of the 500 worst setup paths within 5% of their extracted delay after global route (release 1.1), against every path; the one out, u_corr_ctrl.step[1] to g_lane[5].u_lane.replica[11], is 7.1% slow on the global routes, a control net that fans out to all six lanes; release 1.0 had 500 (runs record release_1_1)
rc-delay-ocalyn_cse         499 of the 500 worst setup paths within 5% of their extracted delay after global route (release 1.1), against every path; the one out, u_fft.u_estimate.pass_block[1] to u_fft.u_estimate.operand[2], is 7.3% fast on the global routes; release 1.0 had 500 (runs record release_1_1)
