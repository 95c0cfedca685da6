.. ===========================================================================
.. release_1_1.rst : release run of both levels at commit d220c1b
.. ===========================================================================

=============================
 Release Run, release_1_1
=============================

1 Run
=====

Release 1.1 of Ocalyn-CSE is commit d220c1b: release 1.0 (commit aa92d45)
with the late-entry change of ``eco/late_entries``, which fixes review
finding W4 (runs record eco_late_entries). It was built and signed off from
a clean clone of that commit with an empty ``build/`` and an empty ``HOME``.
Beside the clone lay the folder of locked limits that the sign-off's lock
check compares the project with, and no build of another run. The commands
below ran in order from the clone's root, the ``--release`` runs from the
root of the patched copy, ``build/eco/late_entries/tree``, as the sign-off
of ``make signoff`` does.

1. ``make signoff``: the kit view, the lock check, synthesis and layout of
   both levels of release 1.0 from the frozen sources, the patched copy, and
   in it synthesis and layout of both levels, the full sign-off of the
   partition and then of the top, ``make drc-extra``, the project's own
   checks (``make checks``) and ``make rc-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and then the same for
   ``signoff/ocalyn_cse.toml``, each into its own folder.
3. ``make handoff`` and ``make eco-pictures``.

Every command exited with 0. The verdicts and times are given below. A time
is that of the command's report, and a whole run is timed from its start to
its end.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 63 min
lock, on the checkout            lock PASS, 2 of 2 items                0 s
sign-off, cse_channel            SIGNOFF PASS, 31 passed                7 min 46 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                17 min 55 s
drc-extra, cse_channel           drc PASS, 3 of 3 items                 18 min 22 s
drc-extra, ocalyn_cse            drc PASS, 3 of 3 items                 11 min 52 s
checks                           all PASS
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                8 min 11 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                16 min 23 s
``make handoff``                 every check PASS, 24 views             1 min 19 s
``make eco-pictures``            exit 0                                 8 s
===============================  =====================================  ===========

The verdict lines of ``make signoff`` and of the ``--release`` runs were::

    SIGNOFF PASS cse_channel: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: lock, rebuilt, faults

The lock check is not applicable in the copy, which has no folder of locked
limits beside it. ``make signoff`` ran it on the checkout first, where it
passed, and the copy's limits files are byte copies of the checkout's. The
record check matched all 16 recorded figures of the partition and 19 of the
top with ``eco/late_entries/signoff.csv``. The excerpts of both runs are
given in the Partition Sign-off of Release 1.1, Excerpt and the Top Sign-off
of Release 1.1, Excerpt records.

2 Frozen Design and Rebuilt Levels
==================================

Both levels change in release 1.1, so neither is reused as released: the
partition's candidate word grows to 48 bits, and the top handles the new
offsets. Both were rebuilt by the flow from their new netlists in the frozen
outline. The layouts of release 1.0 that ``make signoff`` built first from
the frozen sources, and against which the ``frozen`` check compared, equal
those of the release 1.0 run, by the SHA-256 of their final DEF files::

    0646e0ce71cf25dc...  cse_channel, this run and release_1_0
    0ce1f54cbbe5b7c8...  ocalyn_cse, this run and release_1_0

The ``frozen`` check passed at both levels: the partition kept its outline,
and the top its ports, pins, pin order and outline. Its figures give the
extent of the rebuild.

=====================  ============  ============
Frozen figure          cse_channel   ocalyn_cse
=====================  ============  ============
cells added            10,220        15,512
cells removed          8,966         14,519
cells resized          26,747        16,179
cells moved            38,427        26,674
nets rerouted          53,748        48,199
=====================  ============  ============

3 Against Release 1.0
=====================

The figures of both releases are given below, each from its release run
(release_1_0 and this run).

=================================  ===============  ===============  ===============  ===============
Figure                             cse_channel 1.0  cse_channel 1.1  ocalyn_cse 1.0   ocalyn_cse 1.1
=================================  ===============  ===============  ===============  ===============
Synthesized cells                  40,587           40,551           28,731           29,277
Utilization at the floorplan       62.0%            61.7%            67.5% of strip   68.5% of strip
Placed cells                       47,403           48,657           42,015           43,060
Utilization after repair           67.6%            68.1%            77.8% of strip   78.9% of strip
Setup slack, sign-off              +0.276 ns        +0.282 ns        +0.200 ns        +0.199 ns
Hold slack, sign-off               +0.109 ns        +0.100 ns        +0.102 ns        +0.116 ns
Power, typical                     61.7 mW          62.0 mW          305.7 mW         307.7 mW
Static IR drop                     0.108%           0.114%           0.154%           0.164%
Nets within 10% in capacitance     50.5%            51.0% of 4,351         43.3%            46.8% of 4,511
Worst paths within 5% in delay     500 of 500       499 of 500       500 of 500       499 of 500
Line and branch coverage           99.9%, 99.6%     99.9%, 99.6%     99.35%, 99.25%   99.37%, 99.26%
Mutants caught, all and control    96.7%, 100%      93.3%, 100%      96.7%, 85%       96.7%, 85%
=================================  ===============  ===============  ===============  ===============

The stage margins held at placement (largest excess 0.220 ns against
0.37 ns), global route (0.074 against 0.17 ns) and detailed route (-0.003
against 0.01 ns). After the clock tree the top's ``rpt_tdata[28]`` exceeded
its sign-off slack by 0.331 ns against a margin of 0.17 ns, as
``rpt_tdata[57]`` did by 0.203 ns in release 1.0, so that stage stays
pending. No endpoint that met a margin failed at sign-off. One path at each
level lies outside 5% in delay, where release 1.0 had none::

    cse_channel     500    499      0    0.956  1.071         434  pending
                 worst: u_corr_ctrl.step[1]$_DFFE_PP0P_/Q -> g_lane[5].u_lane.replica[11]$_DFF_PP0_/D, ratio 1.071
    ocalyn_cse      500    499      0    0.927  1.014         383  pending
                 worst: u_fft.u_estimate.pass_block[1]$_DFFE_PP0P_/Q -> u_fft.u_estimate.operand[2]$_DFF_P_/D, ratio 0.927

These and the capacitance figures stand in ``eco/late_entries/pending``,
and the wire report ended with ``rc report: every target met or listed``.

4 Function
==========

The bench figures of the top's sign-off were ``sss_cycles`` 2,539 (goal at
most 2,600), ``pss_latency_cycles`` 43 (at most 52) and
``late_entries_found`` 9 (at least 9), and the partition's
``sample_interval_cycles`` 32 (at most 40). The case late_entries holds
entries from 6 samples before to 9 after their candidate's peak in every
bin, and every one was reported with its own PCI. Equivalence (``equiv``
and ``rtl``) passed at both levels, as did gate simulation of both
netlists. Mutants survived as in release 1.0: at the top lane 14's negate,
two registers of the estimate left without reset and the scheduler's bin
after an idle job, and at the partition the reset synchronizer's test-mode
bypass and ``u_peak.u_window.kept[2]`` inverted while search is disabled.
The fetch mutant that the first sign-off of the change left alive
(``u_fetch.accept`` stuck at 1 in the end of an odd-offset fetch) is
caught by the case late_entries, whose fetch at offset +1 has a gap before
its last word.

5 Extra DRC Rules and Own Checks
================================

The kit's extra DRC rules passed at both levels on the GDS files that the
sign-off judged::

    PASS  drc          3 of 3 items passed, 1102 s
    SIGNOFF PARTIAL cse_channel_extra (not signed off): 1 passed; not run: ...
    PASS  drc          3 of 3 items passed, 712 s
    SIGNOFF PARTIAL ocalyn_cse_extra (not signed off): 1 passed; not run: ...

The project's own checks all passed on the final, extracted layouts::

    XPROP PASS cse_channel: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    XPROP PASS ocalyn_cse: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    SCAN PASS cse_channel: 8 chains, longest 680 flops
    SCAN PASS ocalyn_cse: 8 chains, longest 3442 flops
    flat-timing: PASS
    tm2_spacing: cse_channel PASS, 0 TopMetal2 shapes, 0 wide
    tm2_spacing: ocalyn_cse PASS, 91 TopMetal2 shapes, 0 wide
    equiv: cse_channel at stage final, exit 0 after 16 s
    equiv: ocalyn_cse at stage final, exit 0 after 8 s

Flat timing of both netlists gave a worst setup slack of +0.170 ns (func,
slow) and hold slack of +0.074 ns (func, fast), against +0.149 and +0.084 ns
in release 1.0.

6 Hand-off
==========

``make handoff`` wrote the views of both levels from the patched copy and
passed every check::

    PASS ocalyn_cse: every port within the tolerance
    PASS cse_channel: every pin labelled on its shape
    PASS ocalyn_cse: every pin labelled on its shape
    PASS cse_channel func: every name matched, nothing left to resolve
    PASS cse_channel shift: every name matched, nothing left to resolve
    PASS ocalyn_cse func: every name matched, nothing left to resolve
    PASS ocalyn_cse shift: every name matched, nothing left to resolve
    PASS cse_channel: same netlist, every instance supplied
    PASS ocalyn_cse: same netlist, every instance supplied
    handoff_manifest: 24 views from commit d220c1b154ec+late_entries in build/handoff/manifest.txt

The top's timing models lay from 0.199 ns below to 0.007 ns above flat
timing on the 192 compared ports, against the allowed -0.360 to +0.020 ns.
The widest was the setup slack of ``dfe2_gain[5]`` at slow_1p08V_125C. The
pictures drawn by ``make eco-pictures`` are the ones now committed in
``doc/img``.

7 Not Run
=========

The following were not part of the run:

* the kit's density deck, since the layouts carry no metal or Activ fill
  (Ocalyn-CSE Integration Notes, Section 9, measured on run margins_2)
* timing with fill, which the chip's fill will need
* the typical corner in flat timing, which only sign-off times
* ``--record``, so ``eco/late_entries/signoff.csv`` was compared and not
  written
* the sign-off of release 1.0's levels from the frozen sources, which the
  release 1.0 run holds; here only their layouts were built
* the continuous integration target ``make check``, whose early sign-off,
  floorplan and flow-result checks judge the stages before the final layout.
  It ran apart, as ``bash .ci/run`` from a clean clone of the same commit
  with an empty ``HOME``, and passed in 42 minutes while this run used the
  machine too, over the 30 minutes that it aims at::

      ci: make check passed in 42 minutes
