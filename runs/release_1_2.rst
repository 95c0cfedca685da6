.. ===========================================================================
.. release_1_2.rst : release run of both levels at commit 80cadfc
.. ===========================================================================

=============================
 Release Run, release_1_2
=============================

1 Run
=====

Release 1.2 of Ocalyn-CSE is commit 80cadfc. It holds release 1.1's design
folded into the tree, with the flow of runs record
layout_global_route_estimate. It was built and signed off from a clean
clone of that commit with an empty ``build/`` and an empty ``HOME``. Beside
the clone lay the folder of locked limits that the sign-off's lock check
compares the project with, and no build of another run. The commands below
ran in order from the clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``
   (both levels side by side), the project's own checks (``make checks``),
   ``make rc-report`` and ``make clock-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and then the same for
   ``signoff/ocalyn_cse.toml``, each into its own folder.
3. ``make handoff``, ``make pictures`` and ``make rc-length``.

Every command exited with 0. The verdicts and times are given below. A
sign-off's time is the last that its report gives, a ``--release`` run's
that of the whole command, and a whole run is timed from its start to its
end.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 58 min
lock, in each sign-off           lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                8 min 57 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                21 min 39 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 21 min 4 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 13 min 48 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                11 min 17 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                19 min 44 s
``make handoff``                 every check PASS, 24 views             1 min 32 s
===============================  =====================================  ===========

The verdict lines of ``make signoff`` and of the ``--release`` runs were::

    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

The record check matched the recorded figures of both levels in
``runs/signoff.csv``, written by ``signoff run --record`` on the same flow
before the release commit. The excerpts of both runs are given in the
Partition Sign-off of Release 1.2, Excerpt and the Top Sign-off of Release
1.2, Excerpt records.

2 Same Design as Release 1.1
============================

No RTL changed. The synthesized netlists of both levels equal those of
release 1.1, built from an export of commit d220c1b
(``make release-eco-synth-LEVEL RELEASE=d220c1b``), by their SHA-256::

    203a3492adce5dab...  cse_channel, this run and release 1.1
    d0a783e23186c930...  ocalyn_cse, this run and release 1.1

The ports, pins and outlines of both levels are those of release 1.1. The
partition's hand-off LEF differs from release 1.1's only in the antenna
areas of its pins (the wires behind them changed), with the same 207 pins,
shapes and size of 2,355.84 x 567.00 µm. The top's final DEF has the same
die area and the same 200 ports, and its pin section is equal line for line.

Release 1.0 still builds from its commit: ``make release-rc-data
RELEASE=aa92d45`` built both levels from an export of that commit, and their
final DEF files equal those of the release 1.0 run by SHA-256 (0646e0ce...
and 0ce1f54c...).

3 Against Release 1.1
=====================

The figures of both releases are given below, each from its release run
(release_1_1 and this run). Clock insertion delay and skew are the
project's own measure (``make clock-report``): the mean, and the spread
between the earliest and latest, of the main clock's arrival at every
register, extracted, at the slow corner.

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel 1.1  cse_channel 1.2  ocalyn_cse 1.1   ocalyn_cse 1.2
=================================  ===============  ===============  ===============  ===============
Synthesized cells                  40,551           40,551           29,277           29,277
Placed cells                       48,657           46,698           43,060           39,872
Utilization after repair           68.1%            66.3%            78.9% of strip   76.4% of strip
Setup slack, sign-off              +0.282 ns        +0.412 ns        +0.199 ns        +0.175 ns
Hold slack, sign-off               +0.100 ns        +0.104 ns        +0.116 ns        +0.115 ns
Power, typical                     62.0 mW          59.4 mW          307.7 mW         295.3 mW
Static IR drop                     0.114%           0.098%           0.164%           0.172%
Clock insertion delay, clk         1.717 ns         1.635 ns         2.540 ns         2.321 ns
Clock skew, clk                    0.146 ns         0.167 ns         0.168 ns         0.181 ns
Nets within 10% in capacitance     51.0% of 4,351   57.3% of 4,140   46.8% of 4,511   50.3% of 4,569
Worst paths within 5% in delay     499 of 500       500 of 500       499 of 500       500 of 500
Line and branch coverage           99.9%, 99.6%     99.9%, 99.6%     99.37%, 99.26%   99.37%, 99.26%
Mutants caught, all and control    93.3%, 100%      93.3%, 100%      96.7%, 85%       96.7%, 85%
=================================  ===============  ===============  ===============  ===============

The clock figures of release 1.1 come from its layout rebuilt from the
folded tree at the start of this work, which equals release_1_1's. Flat
timing of both netlists gave a worst setup slack of +0.074 ns (func, slow)
and hold slack of +0.044 ns (func, fast), against +0.170 and +0.074 ns in
release 1.1. The worst setup path runs inside the top, from the
equalizer's ``lane_x0_now[2]`` to lane 17's ``imag_sum[19]``, where the
top's own sign-off, with the partitions as views, gives +0.175 ns at its
worst endpoint. The cause of that difference was not analysed. The top's
tree is 0.22 ns shorter than in release 1.1, since its root now stands at
the pin.

4 Stage Margins
===============

The stage margins of each level are given below, from ``make rc-report`` in
this run. Largest is the most by which an endpoint's slack at the stage
exceeded its sign-off slack, over the endpoints within 0.5 ns of failing at
sign-off, 99% the 99th percentile of the same, and the endpoint is the one
of the largest. No endpoint that met a margin failed at sign-off.

==============  ========  ==================  ==================  ========================================
Stage           Margin    Largest, 1.1        Largest, 99%, 1.2   Endpoint of the largest, 1.2
==============  ========  ==================  ==================  ========================================
cse_channel
Placement       0.37 ns   0.103 ns            0.046, 0.046 ns     ``u_queue.read_q[0]``
Clock tree      0.17 ns   0.060 ns            0.002, 0.001 ns     ``u_queue.read_q[20]``
Global route    0.17 ns   0.002 ns            0.007, 0.007 ns     ``u_history.data_q[30]``
Detailed route  0.01 ns                       -0.010, -0.010 ns   ``u_queue.read_q[29]``
ocalyn_cse
Placement       0.65 ns   0.220 ns (0.37)     0.322, 0.279 ns     ``u_fft.ri[25]``
Clock tree      0.17 ns   0.331 ns            0.075, 0.031 ns     ``u_report.rpt_tdata[28]``
Global route    0.17 ns   0.074 ns            0.034, 0.030 ns     ``u_tone_mem.g_macro[3].data_q[31]``
Detailed route  0.01 ns                       -0.005, -0.006 ns   ``u_tone_mem.g_macro[2].data_q[27]``
==============  ========  ==================  ==================  ========================================

The figures of release 1.1 by level come from its rebuilt layout, on which
the excess after detailed routing was taken over both levels together
(-0.003 ns). The top's placement margin was 0.37 ns in release 1.1.

In release 1.1 the clock tree's excess at the top was 0.331 ns over its
margin of 0.17 ns, on ``rpt_tdata[28]``. The stage-margins row has left
``signoff/pending``.

5 Correlation
=============

The global-route estimate of the 500 worst setup paths over their
extracted delay is given below for the three releases, each from its own
layout: release 1.0 rebuilt from commit aa92d45, release 1.1 rebuilt from
the folded tree, and this run.

=============  =======  ======  ======  ======  ======  ======  =============
Level          Release  Lowest  5%      50%     95%     Highest Within 5%
=============  =======  ======  ======  ======  ======  ======  =============
cse_channel    1.0      0.958   0.978   1.002   1.020   1.037   500 of 500
cse_channel    1.1      0.956   0.980   1.004   1.024   1.071   499 of 500
cse_channel    1.2      0.990   0.995   1.001   1.010   1.017   500 of 500
ocalyn_cse     1.0      0.965   0.983   1.003   1.022   1.044   500 of 500
ocalyn_cse     1.1      0.927   0.988   1.001   1.011   1.014   499 of 500
ocalyn_cse     1.2      1.004   1.009   1.016   1.023   1.034   500 of 500
=============  =======  ======  ======  ======  ======  ======  =============

The capacitance bar is missed at both levels, and its rows stay in
``signoff/pending``::

    level          nets fitted   wire   load  table      wire ratio 5/50/95%  verdict
    cse_channel   46804   4140  57.3%  73.1%  46.0%    0.744  0.976  1.174  pending
    ocalyn_cse    39932   4569  50.3%  63.7%  39.1%    0.822  1.010  1.378  pending

The global-route stage's last estimate and the one that the report measures
agreed on every net of both levels::

    level         stage  report  equal  largest  verdict
    cse_channel   46804   46804  46804   0.000%  pass
    ocalyn_cse    39932   39932  39932   0.000%  pass

The wire report ended with ``rc report: every target met or listed``.

6 Extra DRC Rules and Own Checks
================================

The kit's extra DRC rules passed at both levels, run side by side after the
full sign-offs, in 21 min 4 s for the whole step (1.1: 30 min one after
the other). The partition took longer than its 18 min in the record run
because continuous integration ran on the machine at the same time::

    PASS  drc          3 of 3 items passed, 828 s
    SIGNOFF PARTIAL ocalyn_cse_extra (not signed off): 1 passed; not run: ...
    PASS  drc          3 of 3 items passed, 1264 s
    SIGNOFF PARTIAL cse_channel_extra (not signed off): 1 passed; not run: ...

The project's own checks all passed on the final, extracted layouts::

    XPROP PASS cse_channel: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    XPROP PASS ocalyn_cse: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    SCAN PASS cse_channel: 8 chains, longest 680 flops
    SCAN PASS ocalyn_cse: 8 chains, longest 3442 flops
    flat-timing: PASS
    tm2_spacing: cse_channel PASS, 0 TopMetal2 shapes, 0 wide
    tm2_spacing: ocalyn_cse PASS, 91 TopMetal2 shapes, 0 wide
    equiv: cse_channel at stage final, exit 0 after 17 s
    equiv: ocalyn_cse at stage final, exit 0 after 10 s

``make clock-report`` gave, at the slow corner on extracted wires::

    cse_channel   clk       4759 registers  mean 1.635 ns  skew 0.167 ns
                  ring_clk   138 registers  mean 0.476 ns  skew 0.013 ns
    ocalyn_cse    clk       5048 registers  mean 2.321 ns  skew 0.181 ns
                  ring_clk    96 registers  mean 1.465 ns  skew 0.009 ns

7 Hand-off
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
    handoff_manifest: 24 views from commit 80cadfc98d2b in build/handoff/manifest.txt

The top's timing models lay from 0.192 ns below to 0.007 ns above flat
timing on the 192 compared ports, against the allowed -0.360 to +0.020 ns
(release 1.1: -0.199 to +0.007 ns). On the layout before the clock roots
were placed at their pins this check failed at +0.0214 ns (runs record
handoff_checks). The pictures drawn by ``make pictures`` in this run are the
ones now committed in ``doc/img``, and ``make rc-length`` passed.

8 Not Run
=========

The following were not part of the run:

* the kit's density deck, since the layouts carry no metal or Activ fill
  (Ocalyn-CSE Integration Notes, Section 9, measured on run margins_2)
* timing with fill, which the chip's fill will need
* the typical corner in flat timing, which only sign-off times
* ``--record``, so ``runs/signoff.csv`` was compared and not written
* the continuous integration target ``make check``, which ran apart
  as ``bash .ci/run`` from a clean clone of the same commit with an empty
  ``HOME``, while this run used the machine too, and passed in 49 minutes,
  44 of them in the benches, coverage and mutants of the two levels one
  after the other (12 and 32 minutes)::

      ci: make check passed in 49 minutes

  A later commit runs the two levels' benches side by side; its own dry run
  is given in runs record release_1_2_1, Section 7.
