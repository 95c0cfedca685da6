.. ===========================================================================
.. signoff_cse_channel.rst : sign-off of the partition, excerpt
.. ===========================================================================

=============================
 Partition Sign-off, Excerpt
=============================

The whole sign-off of ``cse_channel`` was run by ``make signoff`` in the
release run at commit aa92d45 (run release_1_0), a clean clone that rebuilt
both levels from synthesis to GDS first, and gave SIGNOFF PASS. Its record
check compared the run's 16 recorded figures with those of
``runs/signoff.csv`` and all matched. The configuration leaves out the kit's
extra DRC rules, as at a release. ``make signoff`` then ran them with
``make drc-extra``, which passed in 1,022 s (Extra DRC Rules and Density,
Record). The verdict lines are given below, with the figures line and the
notes that say what was left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 69 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  macros       7 of 7 items passed, 72 s
   PASS  crossings    8 of 8 items passed, 102 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        13 of 13 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  corners      12 of 12 items passed, 114 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 212 s
   PASS  constrained  19 of 19 items passed, 212 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 213 s
   PASS  routing      6 of 6 items passed, 243 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 276 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      18 of 18 items passed, 305 s
   PASS  drc          3 of 3 items passed, 340 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 362 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 740 of 15367 compare points rest on 20000 random cycles (g_lane[0].u_lane.accumulator_im[10], g_lane[0].u_lane.accumulator_im[11], g_lane[0].u_lane.accumulator_im[12] and 737 more)
   PASS  ir           2 of 2 items passed, 393 s
           note: static, with ideal supplies: VDD over its 93 pin shapes on TopMetal1; VSS over its 93 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed, 396 s
           note: survivor 12 (all): rtl/cse_reset_sync.v:26: u_ring_node.u_core_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst_n : settled', in the logic of u_ring_node.u_core_reset.rst_n_out
   PASS  lvs          10 of 10 items passed, 405 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_interval_cycles=32 synth_cells=40587 die_area_um2=1.3358e+06 core_area_um2=1.3131e+06 cell_area_um2=7.8843e+05 wire_length_um=2.1386e+06 power_mw=61.708 period_ns=6.45 setup_slack_ns=0.27584 hold_slack_ns=0.10922 timed_endpoints=29945 exceptions=14 excepted_endpoints=9952 max_delays_ns=10
   SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults

The figures of the run are kept in ``runs/signoff.csv``.
