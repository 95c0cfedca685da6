.. ===========================================================================
.. signoff_ocalyn_cse_1_1.rst : sign-off of the top level in release 1.1, excerpt
.. ===========================================================================

======================================
 Top Sign-off of Release 1.1, Excerpt
======================================

The whole sign-off of ``ocalyn_cse`` with the late-entry change was run by
``make signoff`` in the release run of release 1.1 at commit d220c1b (run
release_1_1), in the patched copy, after the partition's run had passed on
the same GDS and RTL, and gave SIGNOFF PASS. Its configuration is
``eco/late_entries/ocalyn_cse.toml``. The record check compared the run's
19 recorded figures with ``eco/late_entries/signoff.csv`` and all matched,
and the frozen check compared the layout with release 1.0's. The lock check
is not applicable in the copy, and ``make signoff`` ran it on the checkout,
where it passed. The verdict lines are given below, but for the lock
check's, with the notes on the mutants, the kit's extra rules, and the
figures line.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  crossings    9 of 9 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 77 s
   PASS  electrical   19 of 19 items passed, 79 s
   PASS  corners      12 of 12 items passed, 81 s
   PASS  slack        45 of 45 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  constrained  19 of 19 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 126 s
   PASS  exceptions   3 of 3 items passed, 130 s
   PASS  sdc          23 of 23 items passed, 130 s
   PASS  frozen       4 of 4 items passed, 135 s
   PASS  macros       11 of 11 items passed, 210 s
   PASS  rtl          7 of 7 items passed, 312 s
           note: not a full proof: 88 of 16314 compare points rest on 20000 random cycles (u_fft.ii[10], u_fft.ii[11], u_fft.ii[12] and 85 more)
   PASS  routing      6 of 6 items passed, 409 s
   PASS  bench        16 of 16 items passed, 507 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 550 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  gatesim      24 of 24 items passed, 585 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  lvs          11 of 11 items passed, 631 s
   PASS  drc          3 of 3 items passed, 705 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1075 s
           note: survivor 9 (all): rtl/cse_sss_lane.v:98: g_lane[14].u_lane.negate inverted
           note: survivor 91 (control): rtl/cse_estimate.v:298: u_fft.u_estimate.operand_valid is never reset
           note: survivor 109 (control): rtl/cse_estimate.v:327: u_fft.u_estimate.part_valid is never reset
           note: survivor 110 (control): rtl/cse_sss_sched.v:238: u_sched.engine_take stuck at 1 as the condition of 'if (engine_take) begin', in the logic of u_sched.search_bin
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_late_entries_found=9 bench_pss_latency_cycles=43 bench_sss_cycles=2539 bench_sss_idle_latency_cycles=2836 synth_cells=29277 die_area_um2=6.9045e+06 core_area_um2=6.64e+06 cell_area_um2=7.2448e+05 wire_length_um=2.1248e+06 power_mw=307.7 period_ns=6.45 setup_slack_ns=0.19917 hold_slack_ns=0.11574 timed_endpoints=22433 exceptions=14 excepted_endpoints=1318 max_delays_ns=6
   SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: lock, rebuilt, faults
