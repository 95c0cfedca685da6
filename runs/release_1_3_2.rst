.. ===========================================================================
.. release_1_3_2.rst : release run of both levels at commit 8d9129d
.. ===========================================================================

===============================
 Release Run, release_1_3_2
===============================

1 Run
=====

Release 1.3.2 of Ocalyn-CSE is commit 8d9129d. Its RTL is that of release
1.3.1. The clock values that the flow times global routes with were fitted
again on the layouts of release 1.3.1, which brings the delay correlation
back to every one of the 500 worst paths at both levels (Section 2). Both
levels were laid out again from synthesis, and no ECO, patch or metal
change was made. The release was built and signed off from a clean clone of
that commit with an empty ``build/`` and an empty ``HOME``, with the folder
of locked limits beside the clone and no build of another run. The commands
below ran from the clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``
   (both levels side by side), ``make checks``, ``make rc-report`` and
   ``make clock-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and the same for
   ``signoff/ocalyn_cse.toml``, side by side, each into its own folder.
3. ``make handoff``, ``make pictures`` and ``make rc-length``.

The verdicts and times are given below.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 52 min
lock, in each sign-off           lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                8 min 11 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                23 min 16 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 16 min 27 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 10 min 40 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                8 min 15 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                25 min 46 s
``make handoff``                 exit 0, every check PASS, manifest
                                 written
===============================  =====================================  ===========

Every command exited with 0. A dry run of continuous integration ended in
the release run's first minute. The verdict lines of ``make signoff``
were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` was written by ``signoff run --record`` at both levels
on a separate build of commit db21e36, whose RTL and flow equal the
release's. The final DEFs of both builds are equal by SHA-256
(``e8e156e51430...`` for the partition and ``3f87181f8cec...`` for the
top), and the record check found every figure within its 2%. The
sign-off's own mutants left partition survivors 5 and 12 and top survivors
9, 91 and 110, as in release 1.3.1. The benches ran in 4.3 s (partition,
ten runs) and 13.7 s (top, twelve runs) of simulation.

2 Clock Values Fitted Again
===========================

On the layouts of release 1.3.1 the delay correlation held 499 of the 500
worst paths within 5% at the partition and 488 at the top. The clock values
had been fitted in the runs of the record layout_clock_pricing, before hold
repair padded with the kit's delay cells. With the new repairs the top's tree was estimated
5.2% late at the median of its registers, and the partition's 2.8% early,
so every path's arrival carried its launching tree's error.

The top's worst path, ``u_fft.bottom_imag[0]`` to ``u_fft.ii[18]``, arrived
0.603 ns late on the global routes. Of that, 0.209 ns was the launching
clock up to the register's output and 0.394 ns the data path, of which
0.248 ns came from one net, driven by ``rebuffer5572`` and estimated at
0.373 pF against 0.247 pF extracted. The partition's path out,
``u_dfe_port.gain_q[2]`` to ``dfe_gain[2]``, arrived early by 0.128 ns of
clock and 0.047 ns of data.

::

    path (release 1.3.1 layout)              arrival, estimated  extracted  clock to Q, estimated  extracted
    u_fft.bottom_imag[0] -> u_fft.ii[18]     8.093               7.490      3.144                  2.935
    u_dfe_port.gain_q[2] -> dfe_gain[2]      2.464               2.639      2.204                  2.332

``make rc-fit`` on the release 1.3.1 layouts gave clock arrival ratios of
0.9546 (partition) and 0.8854 (top), against 0.9277 and 0.9310, and a clock
wire ratio of 0.7962 against 0.8004. Commit db21e36 takes this clock table.
The per-layer table that the same command writes was not taken, because it
gave Metal5 0.035 fF/µm against 0.132 fF/µm, a value of no physical
meaning, as on earlier layouts (runs record layout_wire_coupling). Both
levels were then laid out again from synthesis (run layout_1_3_2), and the
sign-off's timing checks (``--only timing``) and ``make rc-report`` were run
on them.

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.3.1            layout_1_3_2     1.3.1            layout_1_3_2
=================================  ===============  ===============  ===============  ===============
Clock arrival, estimated over      0.972            1.007            1.052            1.000
extracted, median
Delay within 5%                    499              500              488              500
Worst path, estimated over         0.934            0.964            1.081            1.037
extracted arrival
Setup slack, sign-off              +0.297 ns        +0.357 ns        +0.193 ns        +0.305 ns
Hold slack, sign-off               +0.078 ns        +0.074 ns        +0.037 ns        +0.035 ns
Placed cells                       46,566           46,565           41,273           39,683
Cell area                          765,657 µm²      765,653 µm²      712,939 µm²      695,714 µm²
Cells named by hold repair         110 (78 delay)   110 (78 delay)   499 (200 delay)  395 (116 delay)
Largest stage excess,              0.716, 0.083,    0.717, 0.077,    1.553, 1.267,    0.919, 0.453,
place, cts, global and detailed    0.095, 0.014     0.035, 0.011     0.018, 0.009     0.053, 0.004
route (ns)
Capacitance within 10%             60.3%            60.6%            51.5%            51.6%
=================================  ===============  ===============  ===============  ===============

The worst paths of the new layouts are ``u_dfe_port.gain_q[2]`` to
``dfe_gain[2]`` in the partition and ``u_fft.upper_real_out[3]`` to
``u_fft.u_estimate.upper_sums[119]`` at the top. The clock values enter
the repairs at placement, through the clock wire ratio, and from the
global-route stages on, through the arrival ratio. The top's lower clock
estimate there took 1,590 cells, 104 of them hold cells, out of its
layout. The stage
margins of release 1.3.1 were kept, since each margin is the largest excess
over the layouts of the flow and the new excesses lie below them.

3 Held-out Layout
=================

Release 1.3's RTL was laid out through the same flow and clock table (run
flow_1_3_2_on_rtl_1_3), with no value fitted on it, and only the sign-off's
timing checks were run on it. Both levels passed them, where the top had
failed setup and the slew limit at one tone-memory address pin with the
clock values of release 1.3.1.

=================================  ===============  ===============
Figure                             cse_channel      ocalyn_cse
=================================  ===============  ===============
Setup slack, sign-off              +0.419 ns        +0.247 ns
Hold slack, sign-off               +0.071 ns        +0.027 ns
Clock arrival, estimated over      1.014            0.955
extracted, median
Delay within 5%                    500              499
Largest stage excess,              0.683, 0.268,    0.736, 0.495,
place, cts, global and detailed    0.008, 0.004     0.139, 0.017
route (ns)
=================================  ===============  ===============

The top's path out runs from ``u_fetch.write_enable`` to ``A_DIN[27]`` of
``u_tone_mem.g_macro[1]`` and arrives 6.1% late on the global routes. Its
tree was estimated 4.5% early there, against 0.0% on the release layout, so
the data path was 10% late. Most of that comes from two nets:
``rebuffer5648``, a buffer that hold repair had turned into a
``sg13g2_dlygate4sd1_1``, drives a wire estimated at 0.118 pF against
0.079 pF extracted (0.820 against 0.648 ns), and ``rebuffer6907`` one at
0.191 pF against 0.147 pF. The top's clock ratio thus moves by about 5%
from one layout to the next, and a fit on one layout holds the delay bar
on the next with little to spare.

4 Against Release 1.3.1
======================

The figures of both releases are given below, each from its release run.

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel      cse_channel      ocalyn_cse       ocalyn_cse
                                   1.3.1            1.3.2            1.3.1            1.3.2
=================================  ===============  ===============  ===============  ===============
Placed cells                       46,566           46,565           41,273           39,683
Setup slack, sign-off              +0.297 ns        +0.357 ns        +0.193 ns        +0.305 ns
Hold slack, sign-off               +0.078 ns        +0.074 ns        +0.037 ns        +0.035 ns
Power, typical                     59.5 mW          59.5 mW          298.2 mW         296.3 mW
Static IR drop                     0.107%           0.107%           0.168%           0.161%
Capacitance within 10%             60.3%            60.6%            51.5%            51.6%
Delay within 5%                    499              500              488              500
=================================  ===============  ===============  ===============  ===============

Flat timing of both netlists on their extracted wires (``make checks``)
gives the figures below, against +0.130 and +0.036 ns in release 1.3.1.

::

    mode   corner           wires                clocks      setup WNS setup TNS  hold WNS  hold TNS
    func   slow_1p08V_125C  extracted            propagated      0.304     0.000     0.248     0.000
    func   fast_1p32V_m40C  extracted            propagated      1.414     0.000     0.035     0.000
    flat-timing: PASS

``make rc-report`` gave the delay and stage lines below.

::

    level         paths  in 5%   lost   lowest     5%    50%    95% highest   data in 5%  verdict
    cse_channel     500    500      0    0.964  0.998  1.005  1.013  1.017         436  pass
    ocalyn_cse      500    500      0    0.984  0.995  1.005  1.013  1.037         379  pass

    ocalyn_cse
    stage         margin   ends  largest     99% all ends  failed  verdict
    place           1.61    106    0.919   0.893    1.477       0  pass
    cts             1.32    106    0.453   0.417    1.261       0  pass
    global_route    0.18    106    0.053   0.051    0.189       0  pass
    route           0.07    106    0.004   0.004    0.044       0  pass

The clock report gives a mean ``clk`` arrival of 2.629 ns over the top's
5,078 register clock pins at the slow corner, with a skew of 0.144 ns
(0.105 ns between the 1st and 99th percentiles), and the top's sign-off a
mean of 2.485 ns at the 104 port registers, against 2.324 ns in release
1.3.1. ``make handoff`` passed every check and wrote its manifest. The
top's timing model lies within -0.193 to +0.007 ns of flat timing at every
port and corner, within the bound of -0.36 to +0.02 ns.

5 Continuous Integration
========================

A dry run of ``bash .ci/run`` on a clean clone of db21e36 with an empty
``HOME`` passed in 27 minutes, beside the sign-off record runs of the same
layouts. Commit 8d9129d changes ``signoff/pending``, which continuous
integration reads, so a second dry run was made on a clean clone of
541930a, which holds this record, with the machine otherwise idle. It
passed in 26 minutes.

6 Not Checked
=============

The held-out layout of release 1.3's RTL was timed by sign-off's timing
checks only. No other design was laid out, and no fit was made on the
layouts of release 1.3.2. The capacitance correlation stays missed at both
levels (``signoff/pending``). The three small faults found in release 1.3.1
(Design Review, F4 to F6) and the earlier open items are unchanged.

