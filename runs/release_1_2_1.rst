.. ===========================================================================
.. release_1_2_1.rst : release run of both levels at commit 9039c04
.. ===========================================================================

===============================
 Release Run, release_1_2_1
===============================

1 Run
=====

Release 1.2.1 of Ocalyn-CSE is commit 9039c04. It holds release 1.2's
design and flow, with sign-off reading the kit's own standard-cell Liberty
and flat timing reading sign-off's extraction (runs record
signoff_kit_liberty). It was built and signed off from a clean clone of
that commit with an empty ``build/`` and an empty ``HOME``, with the folder
of locked limits beside the clone and no build of another run. The commands
below ran in order from the clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``
   (both levels side by side), ``make checks``, ``make rc-report`` and
   ``make clock-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and then the same for
   ``signoff/ocalyn_cse.toml``, each into its own folder.
3. ``make handoff``, ``make pictures`` and ``make rc-length``.

The verdicts and times are given below. A sign-off's time is the last that
its report gives, and a whole command's is timed from its start to its
end.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 51 min
lock, in each sign-off           lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                8 min 52 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                16 min 52 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 19 min 38 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 13 min 17 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                7 min 49 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                18 min 30 s
``make handoff``                 every check PASS, 24 views             1 min
===============================  =====================================  ===========

Every command exited with 0. The verdict lines of ``make signoff`` were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

The record check matched the figures in ``runs/signoff.csv``, which
``signoff run --record`` wrote on the layouts of the release 1.2 run before
this commit.

Two earlier clean runs did not finish. At commit 6085bd7 ``make
drc-extra`` refused the extra-rules copies of the configurations, which
did not yet name the kit's Liberty and so differed from the main ones in
more than the extra rules. At commit 5e2a713 ``make rc-report`` failed on
the stage margins (runs record signoff_kit_liberty, Section 5), which
``signoff/pending`` lists since this commit. Both sign-offs had passed in
both runs.

2 Same Layouts as Release 1.2
=============================

No RTL, flow setting or layout changed. The final DEF of each level equals
that of the release 1.2 run by SHA-256::

    622c838bea22fe20...  cse_channel, this run and release_1_2
    2d873d5850ae8d37...  ocalyn_cse, this run and release_1_2

3 Against Release 1.2
=====================

The figures that moved are given below, each from its release run. Cells,
utilization, clock insertion delay and skew (own measure), correlation and
coverage are those of release 1.2.

=============================  ===============  ===============  ===============  ===============
Figure                         cse_channel 1.2  cse_channel      ocalyn_cse 1.2   ocalyn_cse
                                                1.2.1                             1.2.1
=============================  ===============  ===============  ===============  ===============
Cell library in sign-off       revision 0.1.3   revision 0.1.4   revision 0.1.3   revision 0.1.4
Setup slack, sign-off          +0.412 ns        +0.353 ns        +0.175 ns        +0.117 ns
Hold slack, sign-off           +0.104 ns        +0.091 ns        +0.115 ns        +0.097 ns
Power, typical                 59.4 mW          60.9 mW          295.3 mW         302.0 mW
Static IR drop                 0.098%           0.099%           0.172%           0.175%
=============================  ===============  ===============  ===============  ===============

Flat timing of both netlists now reads sign-off's extraction and gave
+0.116 ns of setup slack (func, slow) and +0.033 ns of hold slack (func,
fast), against +0.074 and +0.044 ns in release 1.2. Its worst setup path
is the one that release 1.2 reported, from the equalizer's
``lane_x0_now[2]`` to lane 17's ``imag_sum[19]``, and the top's sign-off
gives it +0.117 ns too. Its worst hold path ends on ``rpt_tdata[40]``,
whose output budget counts from a register inside ``u_chan1``::

    mode   corner           wires                clocks      setup WNS setup TNS  hold WNS  hold TNS
    func   slow_1p08V_125C  extracted            propagated      0.116     0.000     0.236     0.000
    func   fast_1p32V_m40C  extracted            propagated      1.420     0.000     0.033     0.000
    shift  slow_1p08V_125C  extracted            propagated      1.134     0.000     0.236     0.000
    shift  fast_1p32V_m40C  extracted            propagated      3.981     0.000     0.033     0.000
    flat-timing: PASS

4 Stage Margins and Correlation
===============================

The stage slacks are those of release 1.2, and the sign-off slacks are
those above. Four stages' largest excess passes their margin, and no
endpoint that met a margin failed at sign-off::

    cse_channel
    stage         margin   ends  largest     99% all ends  failed  verdict  endpoint of the largest
    place           0.37     66    0.386   0.379    1.287       0  pending  g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    cts             0.17     66    0.192   0.192    0.593       0  pending  g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    global_route    0.17     66    0.041   0.028    0.332       0  pass     u_peak.u_window.kept_best[5]$_DFFE_PP0P_/D
    route           0.01     66    0.005   0.005    0.056       0  pass     u_history.data_q[2]$_DFF_P_/D
    ocalyn_cse
    place           0.65    161    0.618   0.567    1.554       0  pass     u_fft.ri[21]$_DFF_P_/D
    cts             0.17    161    0.394   0.363    0.886       0  pending  u_report.rpt_tdata[33]$_DFFE_PP0P_/D
    global_route    0.17    161    0.057   0.044    0.170       0  pass     u_report.rpt_tdata[28]$_DFFE_PP0P_/D
    route           0.01    161    0.013   0.010    0.057       0  pending  u_report.rpt_tdata[40]$_DFFE_PP0P_/D

The delay correlation holds at 500 of 500 paths at both levels, with the
ratio spreads of release 1.2, and the capacitance correlation stays at
57.3% and 50.3%. The global-route stage's estimate and the report's agreed
on every net. The report ended with ``rc report: every target met or
listed``.

5 Own Checks and Clocks
=======================

The kit's extra DRC rules passed at both levels, and the project's own
checks all passed::

    XPROP PASS cse_channel: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    XPROP PASS ocalyn_cse: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    SCAN PASS cse_channel: 8 chains, longest 680 flops
    SCAN PASS ocalyn_cse: 8 chains, longest 3442 flops
    flat-timing: PASS
    tm2_spacing: cse_channel PASS, 0 TopMetal2 shapes, 0 wide
    tm2_spacing: ocalyn_cse PASS, 91 TopMetal2 shapes, 0 wide
    equiv: cse_channel at stage final, exit 0 after 14 s
    equiv: ocalyn_cse at stage final, exit 0 after 9 s

``make clock-report`` gave the figures of release 1.2, since it times with
the kit's Liberty as before::

    cse_channel   clk       4759 registers  mean 1.635 ns  skew 0.167 ns
    ocalyn_cse    clk       5048 registers  mean 2.321 ns  skew 0.181 ns

6 Hand-off
==========

``make handoff`` wrote the views of both levels and passed every check::

    PASS ocalyn_cse: every port within the tolerance
    PASS cse_channel: every pin labelled on its shape
    PASS ocalyn_cse: every pin labelled on its shape
    PASS cse_channel func: every name matched, nothing left to resolve
    PASS cse_channel shift: every name matched, nothing left to resolve
    PASS ocalyn_cse func: every name matched, nothing left to resolve
    PASS ocalyn_cse shift: every name matched, nothing left to resolve
    PASS cse_channel: same netlist, every instance supplied
    PASS ocalyn_cse: same netlist, every instance supplied
    handoff_manifest: 24 views from commit 9039c040f7a9 in build/handoff/manifest.txt

The views are computed with the kit's Liberty, as in release 1.2, so the
top's timing models lay again from 0.192 ns below to 0.007 ns above flat
timing on the 192 compared ports (allowed -0.360 to +0.020 ns). The
hand-off's SPEF, now written through the extraction that flat timing
shares, equals release 1.2's but for its date line. ``make pictures`` drew
the committed pictures again without a change, and ``make rc-length``
passed.

7 Continuous Integration
========================

``bash .ci/run`` ran from a clean clone of commit 758434e, which differs
from the release commit in the extra-rules configurations, the pending
list and run records only, with an empty ``HOME``. It passed in 26
minutes, with the benches, coverage and mutants of both levels running
beside the flow, and the flow done after 5 minutes. The machine was shared
with an earlier clean run for the last 19 minutes::

    ci: make check passed in 26 minutes

A second dry run from a clean clone of commit f1a1b78, which adds only
documents and run records, passed in 23 minutes with the machine otherwise
idle (benches 5.5 and 7 minutes, mutants done after 16.5 and 24 minutes)::

    ci: make check passed in 23 minutes

8 Not Run
=========

The following were not part of the run:

* the kit's density deck, since the layouts carry no fill
* timing with fill, which the chip's fill will need
* the typical corner in flat timing, which only sign-off times
* ``--record``, so ``runs/signoff.csv`` was compared and not written
