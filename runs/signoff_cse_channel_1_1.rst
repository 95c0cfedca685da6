.. ===========================================================================
.. signoff_cse_channel_1_1.rst : sign-off of the partition in release 1.1, excerpt
.. ===========================================================================

============================================
 Partition Sign-off of Release 1.1, Excerpt
============================================

The whole sign-off of ``cse_channel`` with the late-entry change was run by
``make signoff`` in the release run of release 1.1 at commit d220c1b (run
release_1_1), in the patched copy, and gave SIGNOFF PASS. Its configuration
is ``eco/late_entries/cse_channel.toml``. The record check compared the
run's recorded figures with ``eco/late_entries/signoff.csv`` and all
matched, and the frozen check compared the layout's outline with release
1.0's. The verdict lines are given below, but for the lock check's, with the
notes on the mutants, the kit's extra rules, and the figures line.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  crossings    8 of 8 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  macros       7 of 7 items passed, 121 s
   PASS  bench        13 of 13 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  corners      12 of 12 items passed, 143 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  slack        39 of 39 items passed, 148 s
   PASS  frozen       1 of 1 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  routing      6 of 6 items passed, 279 s
   PASS  exceptions   3 of 3 items passed, 288 s
   PASS  constrained  19 of 19 items passed, 289 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  sdc          23 of 23 items passed, 289 s
   PASS  power        4 of 4 items passed, 299 s
   PASS  gatesim      18 of 18 items passed, 355 s
   PASS  lvs          10 of 10 items passed, 380 s
   PASS  ir           2 of 2 items passed, 426 s
   PASS  drc          3 of 3 items passed, 444 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 463 s
           note: survivor 5 (all): rtl/cse_window.v:59: u_peak.u_window.kept[2] inverted in 'open <= 1'b0;', in the logic of u_peak.u_window.kept (Yosys's $mux, pin A, bit 2 of 3)
           note: survivor 12 (all): rtl/cse_reset_sync.v:26: u_ring_node.u_core_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst_n : settled', in the logic of u_ring_node.u_core_reset.rst_n_out
   PASS  rtl          7 of 7 items passed, 466 s
           note: not a full proof: 739 of 15154 compare points rest on 20000 random cycles (g_lane[0].u_lane.accumulator_im[10], g_lane[0].u_lane.accumulator_im[11], g_lane[0].u_lane.accumulator_im[12] and 736 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_interval_cycles=32 synth_cells=40551 die_area_um2=1.3358e+06 core_area_um2=1.3131e+06 cell_area_um2=7.9581e+05 wire_length_um=2.1552e+06 power_mw=62.038 period_ns=6.45 setup_slack_ns=0.28247 hold_slack_ns=0.10035 timed_endpoints=29519 exceptions=14 excepted_endpoints=9800 max_delays_ns=10
   SIGNOFF PASS cse_channel: 31 passed; not applicable: lock, levels, faults
