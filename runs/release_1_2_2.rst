.. ===========================================================================
.. release_1_2_2.rst : release run of both levels at commit b446c35
.. ===========================================================================

===============================
 Release Run, release_1_2_2
===============================

1 Run
=====

Release 1.2.2 of Ocalyn-CSE is commit b446c35. It holds release 1.2's
design, signed off on the kit's own standard-cell Liberty as in release
1.2.1. Each stage repairs to a target and is judged by stage margins set
again for each level, and placement repairs hold once on ideal clocks (runs
record layout_stage_margins). It was built and signed off from a clean
clone of that commit with an empty ``build/`` and an empty ``HOME``, with
the folder of locked limits beside the clone and no build of another run.
The commands below ran from the clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``
   (both levels side by side), ``make checks``, ``make rc-report`` and
   ``make clock-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and the same for
   ``signoff/ocalyn_cse.toml``, side by side, each into its own folder.
3. ``make handoff``, ``make pictures`` and ``make rc-length``.

The verdicts and times are given below. A sign-off's time is the last that
its report gives, and a whole command's is timed from its start to its
end. The machine was shared throughout with the two ``--record`` runs of
Section 2 and with the dry run of Section 7.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 55 min
lock, in each sign-off           lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                11 min 28 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                20 min 18 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 17 min 55 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 11 min 30 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                12 min 31 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                23 min 35 s
``make handoff``                 every check PASS, 24 views             1 min
===============================  =====================================  ===========

Every command exited with 0. The verdict lines of ``make signoff`` were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

2 Recorded Figures
==================

The record check compared this run with ``runs/signoff.csv`` as release
1.2.1 had written it, and every figure lay within its 2%. The same commit
was then built apart, at the same thread count, to final DEFs equal to
this run's by SHA-256 (``6c22f453d937...`` for the partition and
``7a62940745b4...`` for the top), and ``signoff run --record`` on that
build gave SIGNOFF PASS at both levels and wrote the file again (commit
7680e6d).

3 Against Release 1.2.1
=======================

The layouts changed with placement's hold repair, and the figures of both
releases are given below, each from its release run. Clock insertion delay
and skew are the project's own measure (``make clock-report``).

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.2.1            1.2.2            1.2.1            1.2.2
=================================  ===============  ===============  ===============  ===============
Placed cells                       46,698           47,120           39,872           40,588
Utilization after repair           66.3%            66.4%            76.4% of strip   76.9% of strip
Setup slack, sign-off              +0.353 ns        +0.375 ns        +0.117 ns        +0.129 ns
Hold slack, sign-off               +0.091 ns        +0.049 ns        +0.097 ns        +0.083 ns
Power, typical                     60.9 mW          61.3 mW          302.0 mW         303.6 mW
Static IR drop                     0.099%           0.096%           0.175%           0.163%
Clock insertion delay, clk         1.635 ns         1.655 ns         2.321 ns         2.471 ns
Clock skew, clk                    0.167 ns         0.134 ns         0.181 ns         0.139 ns
Nets within 10% in capacitance     57.3% of 4,140   57.8% of 4,129   50.3% of 4,569   53.0% of 4,558
Worst paths within 5% in delay     500 of 500       500 of 500       500 of 500       500 of 500
=================================  ===============  ===============  ===============  ===============

Flat timing of both netlists gave +0.090 ns of setup slack (func, slow) and
+0.049 ns of hold slack (func, fast), against +0.116 and +0.033 ns in
release 1.2.1::

    mode   corner           wires                clocks      setup WNS setup TNS  hold WNS  hold TNS
    func   slow_1p08V_125C  extracted            propagated      0.090     0.000     0.216     0.000
    func   fast_1p32V_m40C  extracted            propagated      1.405     0.000     0.049     0.000
    shift  slow_1p08V_125C  extracted            propagated      1.048     0.000     0.217     0.000
    shift  fast_1p32V_m40C  extracted            propagated      3.937     0.000     0.049     0.000
    flat-timing: PASS

4 Stage Margins and Correlation
===============================

Each stage's largest excess is within its margin at both levels, and no
endpoint that met a margin failed at sign-off. The margins were set on the
layouts of runs record layout_stage_margins before this layout existed::

    cse_channel
    stage         margin   ends  largest     99% all ends  failed  verdict  endpoint of the largest
    place           0.44     69    0.292   0.284    1.288       0  pass     g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    cts             0.25     69    0.068   0.052    0.522       0  pass     g_lane[4].u_lane.pair_im[22]$_DFF_PP0_/D
    global_route    0.10     69    0.012   0.011    0.316       0  pass     u_history.data_q[1]$_DFF_P_/D
    route           0.06     69    0.005   0.005    0.053       0  pass     u_queue.read_q[2]$_DFF_P_/D
    ocalyn_cse
    place           0.83    111    0.726   0.677    1.334       0  pass     u_fft.rr[22]$_DFF_P_/D
    cts             0.62    111    0.401   0.362    0.869       0  pass     u_fft.rr[23]$_DFF_P_/D
    global_route    0.18    111    0.070   0.066    0.212       0  pass     g_lane[11].u_lane.real_sum[17]$_DFF_P_/D
    route           0.07    111    0.027   0.026    0.043       0  pass     u_report.rpt_tdata[33]$_DFFE_PP0P_/D

The delay correlation holds at 500 of 500 paths at both levels (ratios
0.991 to 1.019 at the partition and 1.003 to 1.045 at the top). The
capacitance correlation stays missed at 57.8% and 53.0%, listed in
``signoff/pending``. The report ended with ``rc report: every target met
or listed``. A layout of release 1.0's RTL through the same flow did not
keep the top's placement and clock-tree margins (runs record
layout_stage_margins, Section 5).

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
    equiv: cse_channel at stage final, exit 0 after 15 s
    equiv: ocalyn_cse at stage final, exit 0 after 6 s

``make clock-report`` gave::

    cse_channel   clk       4759 registers  mean 1.655 ns  skew 0.134 ns
    ocalyn_cse    clk       5048 registers  mean 2.471 ns  skew 0.139 ns

6 Hand-off
==========

``make handoff`` wrote the views of both levels and passed every check::

    PASS ocalyn_cse: every port within the tolerance
    PASS cse_channel: every pin labelled on its shape
    PASS ocalyn_cse: every pin labelled on its shape
    PASS cse_channel func: every name matched, nothing left to resolve
    PASS ocalyn_cse func: every name matched, nothing left to resolve
    PASS cse_channel: same netlist, every instance supplied
    PASS ocalyn_cse: same netlist, every instance supplied
    handoff_manifest: 24 views from commit b446c35c4b16 in build/handoff/manifest.txt

The top's timing models lay from 0.180 ns below to 0.004 ns above flat
timing on the 192 compared ports (allowed -0.360 to +0.020 ns). ``make
pictures`` drew both layout pictures anew, and they are committed with
this record. ``make rc-length`` passed, with the routed length within 10%
of the taut global route for 98.2% of the long nets at the partition and
97.6% at the top.

7 Continuous Integration
========================

``bash .ci/run`` ran from a clean clone of commit 6512eb6, which adds to
the release commit the runs records, the renewed ``runs/signoff.csv`` and a
sentence of the specification, with an empty ``HOME``. It passed in 25
minutes (25 min 29 s), sharing the machine with this run's last stages::

    ci: make check passed in 25 minutes

8 Earlier Run at 499c140
========================

A first clean run of commit 499c140, which set the stage margins apart
from the repair targets without placement's hold repair, passed in the
same way: ``make signoff`` exit 0 in 52 minutes with SIGNOFF PASS at both
levels, every stage within its margin, ``--release`` SIGNOFF PASS at both
levels and ``make handoff`` passed. Its final DEFs equalled release 1.2's,
and so did every sign-off figure. Those layouts were among those that set
the margins. A layout of release 1.0's RTL then found the memories' late
hold buffers, which commit b446c35 answers. A dry run of ``bash .ci/run``
from a clean clone of commit 02df762 passed in 24 minutes.

9 Not Run
=========

The following were not part of the run:

* the kit's density deck, since the layouts carry no fill
* timing with fill, which the chip's fill will need
* the typical corner in flat timing, which only sign-off times
