.. ===========================================================================
.. signoff_cse_channel_1_2.rst : sign-off of the partition in release 1.2, excerpt
.. ===========================================================================

============================================
 Partition Sign-off of Release 1.2, Excerpt
============================================

The whole sign-off of ``cse_channel`` was run by ``make signoff`` in the release
run of release 1.2 at commit 80cadfc (run release_1_2) and gave SIGNOFF
PASS. The record check compared the run's figures with ``runs/signoff.csv``
and all matched. The verdict lines are given below, with the notes on the
mutants and the kit's extra rules, and the figures line.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  placement    3 of 3 items passed, 108 s
   PASS  bench        13 of 13 items passed, 118 s
   PASS  macros       7 of 7 items passed, 133 s
   PASS  crossings    8 of 8 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  corners      12 of 12 items passed, 165 s
   PASS  electrical   19 of 19 items passed, 165 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 304 s
   PASS  clocks       16 of 16 items passed, 304 s
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  sdc          23 of 23 items passed, 304 s
   PASS  routing      6 of 6 items passed, 306 s
   PASS  power        4 of 4 items passed, 351 s
   PASS  gatesim      18 of 18 items passed, 387 s
   PASS  rtl          7 of 7 items passed, 462 s
   PASS  ir           2 of 2 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 512 s
           note: survivor 5 (all): rtl/cse_window.v:59: u_peak.u_window.kept[2] inverted in 'open <= 1'b0;', in the logic of u_peak.u_window.kept (Yosys's $mux, pin A, bit 2 of 3)
           note: survivor 12 (all): rtl/cse_reset_sync.v:26: u_ring_node.u_core_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst_n : settled', in the logic of u_ring_node.u_core_reset.rst_n_out
   PASS  lvs          10 of 10 items passed, 518 s
   PASS  drc          3 of 3 items passed, 537 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_interval_cycles=32 synth_cells=40551
       die_area_um2=1.3358e+06 core_area_um2=1.3131e+06
       cell_area_um2=7.713e+05 wire_length_um=2.0901e+06 power_mw=59.396
       period_ns=6.45 setup_slack_ns=0.41151 hold_slack_ns=0.10373
       timed_endpoints=29519 exceptions=14 excepted_endpoints=9800
       max_delays_ns=10
   SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
