.. ===========================================================================
.. release_1_0.rst : release run of both levels at commit aa92d45
.. ===========================================================================

=============================
 Release Run, release_1_0
=============================

1 Run
=====

Release 1.0 of Ocalyn-CSE is commit aa92d45. It was built and signed off
from a clean clone of that commit with an empty ``build/`` and an empty
``HOME``. Beside the clone lay the folder of locked limits that the
sign-off's lock check compares the project with, and no build of another
run. The commands below ran in order, each from the clone's root.

1. ``make signoff``: the kit view, synthesis and layout of both levels, the
   full sign-off of the partition and then of the top, ``make drc-extra``,
   the project's own checks (``make checks``) and ``make rc-report``.
2. ``signoff run signoff/cse_channel.toml --release`` and then the same for
   ``signoff/ocalyn_cse.toml``, each into its own folder.
3. ``make handoff`` and ``make pictures``.

Every command exited with 0. The verdicts and times are given below. A time
is that of the command's report, and a whole run is timed from its start to
its last report.

===============================  =====================================  ===========
Step                             Verdict                                Time
===============================  =====================================  ===========
``make signoff``, whole          exit 0                                 56 min
sign-off, cse_channel            SIGNOFF PASS, 31 passed                6 min 45 s
sign-off, ocalyn_cse             SIGNOFF PASS, 31 passed                16 min 3 s
drc-extra, cse_channel           drc PASS, 862 rules, 0 markers         17 min 1 s
drc-extra, ocalyn_cse            drc PASS, 862 rules, 0 markers         11 min 57 s
checks                           all PASS                               1 min
rc-report                        every target met or listed
``--release``, cse_channel       SIGNOFF PASS, 31 passed                8 min 12 s
``--release``, ocalyn_cse        SIGNOFF PASS, 31 passed                16 min 1 s
``make handoff``                 every check PASS, 24 views             1 min 31 s
``make pictures``                exit 0                                 10 s
===============================  =====================================  ===========

2 Sign-off
==========

Both levels passed the full sign-off of ``make signoff``, and the record
check matched every recorded figure with ``runs/signoff.csv`` (16 of the
partition, 18 of the top). The verdict lines were::

    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

With ``--release`` both levels passed again, with nothing open, and each
report holds ``"release": true`` and an empty list of checks not run::

    SIGNOFF PASS cse_channel: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ocalyn_cse: 31 passed; not applicable: frozen, rebuilt, faults

The release runs gave the same figures lines as ``make signoff``, with setup
and hold slack of +0.276 and +0.109 ns in the partition and +0.200 and
+0.102 ns at the top. Apart from run times and the partition's mutant 6
(Section 5), their only note that differs from the runs before is the drc
check's reason for leaving out the kit's extra rules::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules were run by ``make drc-extra`` on the same GDS files, and both
levels passed::

    PASS  drc          3 of 3 items passed, 1022 s
    SIGNOFF PARTIAL cse_channel_extra (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 717 s
    SIGNOFF PARTIAL ocalyn_cse_extra (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The PARTIAL verdict is the one that ``--only drc`` gives.

The excerpts of both sign-off runs are given in the Partition Sign-off,
Excerpt and the Top Sign-off, Excerpt records, and the extra rules in the
Extra DRC Rules and Density record.

3 Own Checks and Reports
========================

The project's own checks all passed on the final, extracted layouts::

    XPROP PASS cse_channel: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    XPROP PASS ocalyn_cse: 2000 cycles, 49 samples a channel, 2536 checks, no unknown control output
    SCAN PASS cse_channel: 8 chains, longest 691 flops
    SCAN PASS ocalyn_cse: 8 chains, longest 3468 flops
    flat-timing: PASS
    tm2_spacing: cse_channel PASS, 0 TopMetal2 shapes, 0 wide
    tm2_spacing: ocalyn_cse PASS, 91 TopMetal2 shapes, 0 wide
    equiv: cse_channel at stage final, exit 0 after 16 s
    equiv: ocalyn_cse at stage final, exit 0 after 8 s

Equivalence found both netlists equal to the RTL with ``scan_en`` and
``test_mode`` held at 0. Flat timing gave a worst setup slack of +0.149 ns
and hold slack of +0.084 ns (Flat timing of both levels). The wire report
ended with ``rc report: every target met or listed``. Its figures are given
below.

=================================  ==============  ==============  ========
Figure                             cse_channel     ocalyn_cse      Verdict
=================================  ==============  ==============  ========
Nets within 10% in capacitance     50.5% of 4,347  43.3% of 4,472  pending
Worst paths within 5% in delay     500 of 500      500 of 500      pass
=================================  ==============  ==============  ========

The stage margins held at placement (largest excess 0.303 ns against
0.37 ns), global route (0.129 against 0.17 ns) and detailed route (-0.004
against 0.01 ns). After the clock tree the top's ``rpt_tdata[57]`` exceeded
its sign-off slack by 0.203 ns against a margin of 0.17 ns, so that stage
stays pending. No endpoint that met a margin failed at sign-off. The three
pending rows are those of ``signoff/pending``.

4 Hand-off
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
    handoff_manifest: 24 views from commit aa92d45a5b68 in build/handoff/manifest.txt

The top's timing models lay from 0.238 ns below to 0.010 ns above flat
timing on the 192 compared ports, against the allowed -0.360 to +0.020 ns.
The widest was the hold slack of ``dfe2_gain[5]`` at slow_1p08V_125C.

5 Against the Earlier Build
===========================

The final DEF files of both levels equal those of an earlier build of the
same commit, and their GDS files differ only in the dates of their library
and cell records. The flat timing figures, the wire report and every
sign-off figure equal that build's, except for the bench's run time and the
partition's mutant score. In the sign-off of ``make signoff`` the
partition's mutant 6 (``u_peak.u_window.kept[2]`` inverted) was proved
equivalent, which gave 96.7% (29 of 30 caught). In the earlier build and in
the ``--release`` run it survived, which gave 93.3% (28 of 30). Both are
above the bar of 85%. The pictures drawn by ``make pictures`` in this run are
the ones now committed in ``doc/img``.

6 Not Run
=========

The following were not part of the run:

* the kit's density deck, since the layouts carry no metal or Activ fill
  (Ocalyn-CSE Integration Notes, Section 9, measured on run margins_2)
* timing with fill, which the chip's fill will need
* the typical corner in flat timing, which only sign-off times
* ``--record``, so ``runs/signoff.csv`` was compared and not written
* the continuous integration target ``make check``, whose early sign-off,
  floorplan and flow-result checks judge the stages before the final layout.
  It ran apart, as ``bash .ci/run`` from a clean clone of commit 6182ae4
  (later commits change documents and run records only), and passed in 37
  minutes while this run used the machine too::

      ci: make check passed in 37 minutes
