.. ===========================================================================
.. signoff_ocalyn_cse_1_2.rst : sign-off of the top in release 1.2, excerpt
.. ===========================================================================

======================================
 Top Sign-off of Release 1.2, Excerpt
======================================

The whole sign-off of ``ocalyn_cse`` was run by ``make signoff`` in the release
run of release 1.2 at commit 80cadfc (run release_1_2) and gave SIGNOFF
PASS. The record check compared the run's figures with ``runs/signoff.csv``
and all matched. The verdict lines are given below, with the notes on the
mutants and the kit's extra rules, and the figures line.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 35 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  crossings    9 of 9 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  electrical   19 of 19 items passed, 92 s
   PASS  corners      12 of 12 items passed, 93 s
   PASS  slack        45 of 45 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  clocks       16 of 16 items passed, 145 s
   PASS  constrained  19 of 19 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 145 s
   PASS  sdc          23 of 23 items passed, 146 s
   PASS  macros       11 of 11 items passed, 319 s
   PASS  drc          3 of 3 items passed, 576 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  bench        16 of 16 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 663 s
   PASS  power        4 of 4 items passed, 688 s
   PASS  routing      6 of 6 items passed, 693 s
   PASS  coverage     3 of 3 items passed, 714 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  lvs          11 of 11 items passed, 767 s
   PASS  gatesim      24 of 24 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 1299 s
           note: survivor 9 (all): rtl/cse_sss_lane.v:98: g_lane[14].u_lane.negate inverted
           note: survivor 91 (control): rtl/cse_estimate.v:298: u_fft.u_estimate.operand_valid is never reset
           note: survivor 109 (control): rtl/cse_estimate.v:327: u_fft.u_estimate.part_valid is never reset
           note: survivor 110 (control): rtl/cse_sss_sched.v:238: u_sched.engine_take stuck at 1 as the condition of 'if (engine_take) begin', in the logic of u_sched.search_bin
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_late_entries_found=9 bench_pss_latency_cycles=43
       bench_sss_cycles=2539 bench_sss_idle_latency_cycles=2836
       synth_cells=29277 die_area_um2=6.9045e+06 core_area_um2=6.64e+06
       cell_area_um2=6.9476e+05 wire_length_um=2.0578e+06 power_mw=295.25
       period_ns=6.45 setup_slack_ns=0.17522 hold_slack_ns=0.11521
       timed_endpoints=22433 exceptions=14 excepted_endpoints=1318
       max_delays_ns=6
   SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults
