.. ===========================================================================
.. signoff_ocalyn_cse.rst : sign-off of the top level, excerpt
.. ===========================================================================

=======================
 Top Sign-off, Excerpt
=======================

The whole sign-off of ``ocalyn_cse`` was run by ``make signoff`` in the
release run at commit aa92d45 (run release_1_0), after the partition's run
had passed on the same GDS and RTL, and gave SIGNOFF PASS. Its record check
compared the run's 18 recorded figures with those of ``runs/signoff.csv``
and all matched. The configuration leaves out the kit's extra DRC rules, as
at a release. ``make signoff`` then ran them with ``make drc-extra``, which
passed in 717 s (Extra DRC Rules and Density, Record). The verdict lines are
given below, with the figures line and the notes that say what was left out.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
           note: cells inside cse_channel are not counted
   PASS  placement    3 of 3 items passed, 11 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 28 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  crossings    9 of 9 items passed, 57 s
           note: crossings inside cse_channel, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_n, other/rst_n#2
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  corners      12 of 12 items passed, 61 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  electrical   19 of 19 items passed, 62 s
   PASS  slack        45 of 45 items passed, 64 s
           note: timed by the project's Liberty views as given, not flat: cse_channel
   PASS  equiv        6 of 6 items passed, 81 s
           note: compared only with scan_en = 0, test_mode = 0, u_chan0/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  clocks       16 of 16 items passed, 104 s
   PASS  constrained  19 of 19 items passed, 104 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 104 s
   PASS  sdc          23 of 23 items passed, 104 s
   PASS  macros       11 of 11 items passed, 223 s
   PASS  bench        16 of 16 items passed, 274 s
   PASS  rtl          7 of 7 items passed, 356 s
           note: compared only with scan_en = 0, test_mode = 0, u_chan0/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 88 of 15942 compare points rest on 20000 random cycles (u_fft.ii[10], u_fft.ii[11], u_fft.ii[12] and 85 more)
   PASS  routing      6 of 6 items passed, 389 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          11 of 11 items passed, 401 s
           note: black boxes, not checked inside: cse_channel (passed in build/signoff/cse_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 432 s
           note: black boxes, not checked inside: cse_channel (passed in build/signoff/cse_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  coverage     3 of 3 items passed, 433 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  power        4 of 4 items passed, 481 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each cse_channel counts with the 61.71 mW of its own run
   PASS  ir           2 of 2 items passed, 523 s
           note: static, with ideal supplies: VDD over its 135 pin shapes on TopMetal2; VSS over its 138 pin shapes on TopMetal2
   PASS  mutants      2 of 2 items passed, 962 s
           note: survivor 9 (all): rtl/cse_sss_lane.v:98: g_lane[14].u_lane.negate inverted
           note: survivor 91 (control): rtl/cse_estimate.v:298: u_fft.u_estimate.operand_valid is never reset
           note: survivor 109 (control): rtl/cse_estimate.v:327: u_fft.u_estimate.part_valid is never reset
           note: survivor 110 (control): rtl/cse_sss_sched.v:211: u_sched.engine_take stuck at 1 as the condition of 'if (engine_take) begin', in the logic of u_sched.search_bin
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_pss_latency_cycles=43 bench_sss_cycles=2539 bench_sss_idle_latency_cycles=2836 synth_cells=28731 die_area_um2=6.9045e+06 core_area_um2=6.64e+06 cell_area_um2=7.1106e+05 wire_length_um=2.1456e+06 power_mw=305.7 period_ns=6.45 setup_slack_ns=0.20037 hold_slack_ns=0.10191 timed_endpoints=21871 exceptions=14 excepted_endpoints=1256 max_delays_ns=6
   SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the run are kept in ``runs/signoff.csv``.
