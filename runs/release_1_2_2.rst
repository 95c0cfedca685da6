.. ===========================================================================
.. release_1_2_2.rst : release run of both levels at commit 499c140
.. ===========================================================================

===============================
 Release Run, release_1_2_2
===============================

1 Run
=====

Release 1.2.2 of Ocalyn-CSE is commit 499c140. It holds release 1.2's
design and layouts, signed off on the kit's own standard-cell Liberty as in
release 1.2.1, with each stage repairing to a target and judged by stage
margins set again for each level (runs record layout_stage_margins). It was
built and signed off from a clean clone of that commit with an empty
``build/`` and an empty ``HOME``, with the folder of locked limits beside
the clone and no build of another run. The commands below ran from the
clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``
   (both levels side by side), ``make checks``, ``make rc-report`` and
   ``make clock-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and the same for
   ``signoff/ocalyn_cse.toml``, side by side, each into its own folder.
3. ``make handoff``, ``make pictures`` and ``make rc-length``.

The verdicts and times are given below. A sign-off's time is the last that
its report gives, and a whole command's is timed from its start to its
end.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 52 min
lock, in each sign-off           lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                8 min 22 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                18 min 39 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 19 min 18 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 12 min 6 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                11 min 47 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                22 min 18 s
``make handoff``                 every check PASS, 24 views             1 min
===============================  =====================================  ===========

Every command exited with 0. The two release runs shared the machine, as
did the first 26 minutes of ``make signoff`` with the dry run of Section 6.
The verdict lines of ``make signoff`` were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

The record check matched the figures in ``runs/signoff.csv``, written by
``signoff run --record`` on the same layouts for release 1.2.1.

2 Same Layouts as Release 1.2
=============================

The repair targets keep the values with which release 1.2 closed, under
new names, so no layout changed. The final DEF of each level equals that of
the release 1.2 run by SHA-256::

    622c838bea22fe20...  cse_channel, this run and release_1_2
    2d873d5850ae8d37...  ocalyn_cse, this run and release_1_2

Every sign-off figure equals release 1.2.1's: setup +0.353 ns and hold
+0.091 ns at the partition, +0.117 and +0.097 ns at the top, power 60.9 and
302.0 mW (typical), static IR drop 0.099% and 0.175%.

3 Stage Margins and Correlation
===============================

Each stage's largest excess is within its margin at both levels, and no
endpoint that met a margin failed at sign-off::

    cse_channel
    stage         margin   ends  largest     99% all ends  failed  verdict  endpoint of the largest
    place           0.44     66    0.386   0.379    1.287       0  pass     g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    cts             0.25     66    0.192   0.192    0.593       0  pass     g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    global_route    0.10     66    0.041   0.028    0.332       0  pass     u_peak.u_window.kept_best[5]$_DFFE_PP0P_/D
    route           0.06     66    0.005   0.005    0.056       0  pass     u_history.data_q[2]$_DFF_P_/D
    ocalyn_cse
    place           0.83    161    0.618   0.567    1.554       0  pass     u_fft.ri[21]$_DFF_P_/D
    cts             0.62    161    0.394   0.363    0.886       0  pass     u_report.rpt_tdata[33]$_DFFE_PP0P_/D
    global_route    0.18    161    0.057   0.044    0.170       0  pass     u_report.rpt_tdata[28]$_DFFE_PP0P_/D
    route           0.07    161    0.013   0.010    0.057       0  pass     u_report.rpt_tdata[40]$_DFFE_PP0P_/D

These layouts are among those that set the margins, so the table shows
that the figures agree and does not test the margins. The delay
correlation holds at 500 of 500 paths at both levels (ratios 0.990 to
1.017 at the partition and 1.004 to 1.034 at the top), and the capacitance
correlation stays at 57.3% and 50.3%, listed in ``signoff/pending``. The
report ended with ``rc report: every target met or listed``.

4 Own Checks and Clocks
=======================

The kit's extra DRC rules passed at both levels, and the project's own
checks all passed::

    XPROP PASS cse_channel: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    XPROP PASS ocalyn_cse: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    SCAN PASS cse_channel: 8 chains, longest 680 flops
    SCAN PASS ocalyn_cse: 8 chains, longest 3442 flops
    func   slow_1p08V_125C  extracted            propagated      0.116     0.000     0.236     0.000
    func   fast_1p32V_m40C  extracted            propagated      1.420     0.000     0.033     0.000
    flat-timing: PASS
    tm2_spacing: cse_channel PASS, 0 TopMetal2 shapes, 0 wide
    tm2_spacing: ocalyn_cse PASS, 91 TopMetal2 shapes, 0 wide
    equiv: cse_channel at stage final, exit 0 after 15 s
    equiv: ocalyn_cse at stage final, exit 0 after 8 s

``make clock-report`` gave the figures of release 1.2.1::

    cse_channel   clk       4759 registers  mean 1.635 ns  skew 0.167 ns
    ocalyn_cse    clk       5048 registers  mean 2.321 ns  skew 0.181 ns

5 Hand-off
==========

``make handoff`` wrote the views of both levels and passed every check::

    PASS ocalyn_cse: every port within the tolerance
    PASS cse_channel: every pin labelled on its shape
    PASS ocalyn_cse: every pin labelled on its shape
    PASS cse_channel func: every name matched, nothing left to resolve
    PASS ocalyn_cse func: every name matched, nothing left to resolve
    PASS cse_channel: same netlist, every instance supplied
    PASS ocalyn_cse: same netlist, every instance supplied
    handoff_manifest: 24 views from commit 499c140e2e71 in build/handoff/manifest.txt

The top's timing models lay from 0.192 ns below to 0.007 ns above flat
timing on the 192 compared ports (allowed -0.360 to +0.020 ns), as in
release 1.2.1. ``make pictures`` drew the committed pictures again without
a change, and ``make rc-length`` passed.

6 Continuous Integration
========================

``bash .ci/run`` ran from a clean clone of commit 02df762, which adds the
runs record layout_stage_margins and the runs table's rows to the release
commit, with an empty ``HOME``. It passed in 24 minutes, sharing the
machine with this run's ``make signoff``::

    ci: make check passed in 23 minutes

The script rounds down. Its own time was 23 min 48 s.

7 Not Run
=========

The following were not part of the run:

* the kit's density deck, since the layouts carry no fill
* timing with fill, which the chip's fill will need
* the typical corner in flat timing, which only sign-off times
* ``--record``, so ``runs/signoff.csv`` was compared and not written
